#!/usr/bin/env python3
"""Reset proofs for the lost-reset mutants that no bench can catch."""

import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "formal"
OUT = Path(os.environ.get("MUTANT_PROOF_DIR", "/tmp/spmv_mutant_proofs"))

# Shortest core reset that the lanes see: 160 ns of core_rst_n at 900 MHz
SHORTEST_CORE_RESET = 144
LONGEST_TRY = 8
RUN_SECONDS = 120

LANE_FILES = json.loads((ROOT / "designs" / "spmv_lane.json").read_text())["files"]

MUTANTS = [
    {
        "name": "queue_eligible",
        "module": "gather_queue",
        "source": "rtl/gather_queue.sv",
        "files": ["rtl/spmv_pkg.sv"],
        "models": [],
        "miter": "queue_miter",
        "register": "eligible",
        "old": (
            "      if (rst) begin\n"
            "        eligible[e] <= 1'b0;\n"
            "      end else begin\n"
            "        eligible[e] <= waiting_next[e] && loaded_next[parity_next[e]];\n"
            "      end\n"
        ),
        "new": "      eligible[e] <= waiting_next[e] && loaded_next[parity_next[e]];\n",
        "shortest_reset": 4,
    },
    {
        "name": "lane_product_nonzero",
        "module": "spmv_lane",
        "source": "rtl/spmv_lane.sv",
        "files": [name for name in LANE_FILES if name != "rtl/spmv_lane.sv" and not name.startswith("rtl/fp32_")],
        "models": [
            "tests/formal/fakeram_256x64.v",
            "tests/formal/fp32_mul.v",
            "tests/formal/fp32_add.v",
            "tests/models/ICGx1_ASAP7_75t_R.v",
        ],
        "miter": "lane_miter",
        "register": "product_nonzero",
        "old": (
            "    if (core_rst) begin\n"
            "      product_nonzero <= '0;\n"
            "      product_tail <= '0;\n"
            "    end else begin\n"
            "      product_nonzero <= {product_nonzero[1:0], mult_nonzero};\n"
            "      product_tail <= {product_tail[1:0], mult_tail};\n"
            "    end\n"
        ),
        "new": (
            "    product_nonzero <= {product_nonzero[1:0], mult_nonzero};\n"
            "    if (core_rst) begin\n"
            "      product_tail <= '0;\n"
            "    end else begin\n"
            "      product_tail <= {product_tail[1:0], mult_tail};\n"
            "    end\n"
        ),
        "shortest_reset": 4,
    },
]

FLOPS = {"$dff", "$ff", "$anyinit"}
COPIES = ("original", "mutant")


class ProofError(Exception):
    pass


def fail(message):
    raise ProofError(message)


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        fail(f"{what} matches {count} times, not once")
    return text.replace(old, new)


def make_mutant(mutant, folder):
    text = (ROOT / mutant["source"]).read_text()
    text = replace_once(text, mutant["old"], mutant["new"], f"the edit of {mutant['source']}")
    module = mutant["module"]
    text = replace_once(text, f"module {module}\n", f"module {module}_mutant\n", f"the module line of {module}")
    path = folder / f"{module}_mutant.sv"
    path.write_text(text)
    return path


# Front end
# The RTL's own checks expect a legal environment, so they are left out as in synthesis.
# Every flop is kept, even one that only feeds an SRAM stand-in, so that both copies keep
# their whole state. The clock gates become flop enables, and enables and resets become
# logic in front of plain flops, so that a flop that holds reads its own tied output.
def elaborate(mutant, folder, mutant_source, cycles):
    top = mutant["miter"]
    models = [str(ROOT / name) for name in mutant["models"]]
    sources = [str(ROOT / name) for name in mutant["files"] + [mutant["source"]]]
    sources += [str(mutant_source), str(HERE / f"{top}.sv")]
    netlist = folder / f"{top}_{cycles}.json"
    script = []
    if models:
        script.append("read_verilog -formal " + " ".join(models))
    script += [
        f"read_slang -j 1 -D SYNTHESIS --no-implicit-memories -G RESET_CYCLES={cycles} {' '.join(sources)} --top {top}",
        f"hierarchy -check -top {top}",
        "proc",
        "flatten",
        "setattr -set keep 1 t:$dff t:$adff t:$dffsr t:$aldff",
        "opt_clean",
        "formalff -declockgate",
        "async2sync",
        "dffunmap",
        "opt_clean",
        f"write_json {netlist}",
    ]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read {top}:\n{result.stdout}{result.stderr}")
    return netlist


def cell(kind, connections, parameters=None):
    return {
        "hide_name": 0,
        "type": kind,
        "parameters": parameters or {},
        "attributes": {},
        "connections": connections,
    }


# Tie of the two copies
# Both copies start from one state: in the first cycle every mutant flop reads its original
# twin, and each mutant stand-in gives what the original's gives. Substituting the start state,
# rather than assuming it equal, lets the solver share all logic that the mutation does not
# reach. A check per flop pair compares the copies while check_state is high.
def tie_copies(netlist, top):
    design = json.loads(netlist.read_text())
    module = design["modules"][top]
    cells = module["cells"]
    if "check_state" not in module["netnames"]:
        fail(f"{top} has no check_state")
    check_state = module["netnames"]["check_state"]["bits"]

    places = {}
    bits = {}
    named = set()
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        named.update(net["bits"])
        copy, _, path = name.partition(".")
        if copy in COPIES:
            for index, bit in enumerate(net["bits"]):
                places.setdefault(bit, []).append((copy, path, index))
                bits[(copy, path, index)] = bit

    # A cell seen from both copies belongs to the miter, as the strap and the reset do.
    def copy_of(signal):
        found = {copy for bit in signal for copy, _, _ in places.get(bit, [])}
        return found.pop() if len(found) == 1 else None

    def twin(bit):
        twins = {bits.get(("original", path, index)) for _, path, index in places.get(bit, [])}
        if len(twins) != 1 or None in twins:
            fail(f"a mutant bit in {top} has no single twin in the original")
        return twins.pop()

    # The check takes the name of the net that holds most of the flop's bits.
    def check_name(signal):
        def cover(place):
            net = module["netnames"]["mutant." + place[1]]["bits"]
            return sum(bit in signal for bit in net), -len(place[1])
        path = max(places[signal[0]], key=cover)[1]
        return "same_" + re.sub(r"\W+", "_", path).strip("_")

    flops = {copy: [] for copy in COPIES}
    free = {copy: [] for copy in COPIES}
    for name, item in cells.items():
        if item["type"] in FLOPS:
            if not set(item["connections"]["Q"]) <= named:
                fail(f"{top} has a flop without a name, {name}")
            copy = copy_of(item["connections"]["Q"])
            if copy:
                flops[copy].append(item)
        elif item["type"] == "$anyseq":
            copy = copy_of(item["connections"]["Y"])
            if copy:
                free[copy].append(name)
        elif "ff" in item["type"] or "latch" in item["type"] or item["type"] == "$sr":
            fail(f"{top} keeps {item['type']} {name}, which the proof does not model")

    used = [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for item in cells.values() for signal in item["connections"].values() for bit in signal]
    next_bit = max(bit for bit in used if isinstance(bit, int)) + 1

    def new_bits(width):
        nonlocal next_bit
        next_bit += width
        return list(range(next_bit - width, next_bit))

    first_cycle = new_bits(1)
    cells["tie_first_cycle"] = cell("$initstate", {"Y": first_cycle})

    original_flop_bits = {bit for item in flops["original"] for bit in item["connections"]["Q"]}
    paired = set()
    checks = set()
    for item in flops["mutant"]:
        output = item["connections"]["Q"]
        width = len(output)
        original = [twin(bit) for bit in output]
        if not set(original) <= original_flop_bits:
            fail(f"a mutant flop in {top} has a twin that is no flop")
        paired.update(original)

        own = new_bits(width)
        equal = new_bits(1)
        item["connections"]["Q"] = own
        name = check_name(output)
        while name in checks:
            name += "_"
        checks.add(name)
        tie = {"A": own, "B": original, "S": first_cycle, "Y": output}
        cells[f"tie_{name}"] = cell("$mux", tie, {"WIDTH": width})
        sizes = {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width, "Y_WIDTH": 1}
        cells[f"compare_{name}"] = cell("$eq", {"A": output, "B": original, "Y": equal}, sizes)
        cells[name] = cell("$assert", {"A": equal, "EN": check_state})

    if paired != original_flop_bits:
        fail(f"{len(original_flop_bits - paired)} flop bits of the original in {top} have no twin")
    if len(free["mutant"]) != len(free["original"]):
        fail(f"the copies in {top} hold different numbers of stand-in outputs")

    for name in free["mutant"]:
        output = cells.pop(name)["connections"]["Y"]
        sizes = {"A_SIGNED": 0, "A_WIDTH": len(output), "Y_WIDTH": len(output)}
        cells[f"tie_{name}"] = cell("$pos", {"A": [twin(bit) for bit in output], "Y": output}, sizes)

    tied = netlist.with_name(netlist.stem + "_tied.json")
    tied.write_text(json.dumps(design))
    return tied, checks


def run_proof(mutant, folder, netlist, cycles):
    top = mutant["miter"]
    config = folder / f"reset_{cycles}.sby"
    config.write_text(
        "[options]\n"
        "mode bmc\n"
        f"depth {cycles + 1}\n"
        f"timeout {RUN_SECONDS}\n\n"
        "[engines]\n"
        "smtbmc z3\n\n"
        "[script]\n"
        f"read_json {netlist.name}\n"
        f"prep -top {top}\n\n"
        "[files]\n"
        f"{netlist}\n"
    )

    work = folder / f"reset_{cycles}"
    try:
        result = subprocess.run(
            ["sby", "-f", "-d", str(work), str(config)],
            capture_output=True, text=True, timeout=RUN_SECONDS + 60,
        )
    except subprocess.TimeoutExpired:
        fail(f"{mutant['name']} with {cycles} reset cycles did not finish in {RUN_SECONDS + 60} s")

    verdict = re.search(r"DONE \((\w+), rc=\d+\)", result.stdout)
    status = verdict.group(1) if verdict else "ERROR"
    evidence = [" ".join(line.split("summary:", 1)[1].split()) for line in result.stdout.splitlines()
                if "failed assertion" in line or "counterexample trace" in line]
    if status == "FAIL" and not any("failed assertion" in line for line in evidence):
        status = "ERROR"
    if status not in ("PASS", "FAIL"):
        tail = "\n".join(result.stdout.splitlines()[-15:])
        fail(f"{mutant['name']} with {cycles} reset cycles ended {status}:\n{tail}")
    return status, evidence


def prove(mutant, log):
    folder = OUT / mutant["name"]
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    mutant_source = make_mutant(mutant, folder)

    # Every shorter reset must give a counterexample, so the first proof is the shortest.
    for cycles in range(1, LONGEST_TRY + 1):
        netlist, checks = tie_copies(elaborate(mutant, folder, mutant_source, cycles), mutant["miter"])
        if f"same_{mutant['register']}" not in checks:
            fail(f"{mutant['name']}: {mutant['register']} is not among the compared flops")
        status, evidence = run_proof(mutant, folder, netlist, cycles)
        log.append(f"{mutant['name']}: {len(checks)} flop pairs, reset of {cycles} cycles {status}")
        log += [f"    {line}" for line in evidence]
        if status == "PASS":
            break
    else:
        fail(f"{mutant['name']}: no reset of up to {LONGEST_TRY} cycles proves")

    if cycles != mutant["shortest_reset"]:
        fail(f"{mutant['name']}: shortest reset is {cycles} cycles, not {mutant['shortest_reset']} as recorded")
    if cycles > SHORTEST_CORE_RESET:
        fail(f"{mutant['name']}: needs {cycles} cycles, more than the shortest core reset")
    log.append(f"MUTANT PROOF PASS {mutant['name']}: equal state after {cycles} reset cycles "
               f"(shortest core reset {SHORTEST_CORE_RESET})")


def main():
    missing = [tool for tool in ("yosys", "sby", "yosys-smtbmc", "z3") if shutil.which(tool) is None]
    if missing:
        print(f"MUTANT PROOF FAIL: {' '.join(missing)} not installed")
        return 1
    OUT.mkdir(parents=True, exist_ok=True)

    # One solver process for each mutant
    logs = [[] for _ in MUTANTS]
    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = [pool.submit(prove, mutant, log) for mutant, log in zip(MUTANTS, logs)]

    failed = 0
    for run, log in zip(runs, logs):
        print("\n".join(log))
        try:
            run.result()
        except ProofError as error:
            print(f"MUTANT PROOF FAIL: {error}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
