// Positions of the set bits of a block mask, lowest first
module compaction_offsets (
  input  logic [15:0]      mask,
  output logic [15:0][3:0] offsets
);

  // Set bits per nibble and the running total below each nibble
  logic [2:0] nibble_count [4];
  logic [3:0] nibble_base [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      nibble_count[g] = 3'(mask[4*g]) + 3'(mask[4*g+1]) + 3'(mask[4*g+2]) + 3'(mask[4*g+3]);
    end
    nibble_base[0] = '0;
    nibble_base[1] = 4'(nibble_count[0]);
    nibble_base[2] = 4'(nibble_count[0]) + 4'(nibble_count[1]);
    nibble_base[3] = nibble_base[2] + 4'(nibble_count[2]);
  end

  // Rank of every set bit among the set bits below it
  logic [3:0] rank [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [1:0] below;
      below = '0;
      for (int b = 4 * (i / 4); b < i; b++) begin
        below = below + 2'(mask[b]);
      end
      rank[i] = nibble_base[i/4] + 4'(below);
    end
  end

  always_comb begin
    offsets = '0;
    for (int k = 0; k < 16; k++) begin
      for (int i = k; i < 16; i++) begin
        if (mask[i] && rank[i] == 4'(k)) begin
          offsets[k] = offsets[k] | 4'(i);
        end
      end
    end
  end

endmodule
