# Manapouri-SpMV: the lane partition and the cluster top, from RTL through placement
#
# Every stage depends on a stamp that hashes its inputs' content and settings
# (flow/stamp.py), so a stage reruns when what it reads changes, not when a date moves.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS := 6
BUILD := build
KIT := $(BUILD)/kit
RULES := $(BUILD)/rules
LANE := $(BUILD)/spmv_lane
TOP := $(BUILD)/spmv_cluster
STAMP := python3 flow/stamp.py
export FLOW_HOME THREADS KIT

files_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call files_of,designs/spmv_lane.json)
TOP_RTL := $(call files_of,designs/spmv_cluster.json)
OPENROAD_COMMON := flow/common.tcl $(KIT)/stamp

# Runs an OpenROAD stage script with its log, and shows the log's end if it fails.
# Arguments: script, log, environment settings.
openroad = env $(3) openroad -no_init -exit -log $(2) $(1) > /dev/null || { tail -n 30 $(2); exit 1; }

.PHONY: all signoff lane-final cluster-final lane cluster lane-synth lane-place lane-views cluster-synth cluster-place \
        lane-depth-count lane-context ci ci-flow ci-lane ci-early check-floorplan mutant-proofs rules clean FORCE

all: lane-final cluster-final views

lane: lane-place lane-views
cluster: cluster-place
lane-synth: $(LANE)/1_synth.v
lane-place: $(LANE)/3_3_place.odb
lane-views: $(LANE)/views_placed/spmv_lane.lef
cluster-synth: $(TOP)/1_synth.v
cluster-place: $(TOP)/3_3_place.odb
rules: $(RULES)/partition.tcl

FORCE:

# Kit views
# The kit's Liberty is gzipped, and Yosys and OpenROAD read it unpacked at run time.
KIT_LIB := $(PLATFORM)/lib/NLDM

$(KIT)/stamp.sha: flow/stamp.py FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) PLATFORM=$(PLATFORM)

$(KIT)/stamp: $(KIT)/stamp.sha
	mkdir -p $(KIT)/lib
	for vt in L R SL; do \
	  for corner in SS TT FF; do \
	    for group in AO OA SIMPLE; do \
	      zcat $(KIT_LIB)/asap7sc7p5t_$${group}_$${vt}VT_$${corner}_nldm_211120.lib.gz > $(KIT)/lib/$${group}_$${vt}_$${corner}.lib; \
	    done; \
	    zcat $(KIT_LIB)/asap7sc7p5t_INVBUF_$${vt}VT_$${corner}_nldm_220122.lib.gz > $(KIT)/lib/INVBUF_$${vt}_$${corner}.lib; \
	    cp $(KIT_LIB)/asap7sc7p5t_SEQ_$${vt}VT_$${corner}_nldm_220123.lib $(KIT)/lib/SEQ_$${vt}_$${corner}.lib; \
	  done; \
	done
	cp $(KIT_LIB)/fakeram_256x64.lib $(KIT)/lib/
	touch $@

# Rule scripts, generated from the kit's technology and cell LEFs
RULE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(RULES)/stamp.sha: flow/make_rules.py $(RULE_LEFS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(RULES)/partition.tcl $(RULES)/top.tcl &: $(RULES)/stamp.sha
	python3 flow/make_rules.py --tech $(word 1,$(RULE_LEFS)) --cells $(wordlist 2,4,$(RULE_LEFS)) --out $(RULES)

# Lane partition

LANE_ENV := DESIGN=spmv_lane OUT=$(LANE) RULES=$(RULES)/partition.tcl SDC=constraints/spmv_lane.func.sdc TOP_LAYER=M6 PIN_H=M4 PIN_V=M5

$(LANE)/stamps/synth.sha: flow/synth.tcl designs/spmv_lane.json $(LANE_RTL) $(KIT)/stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) PERIOD_PS=1111

$(LANE)/1_synth.v: $(LANE)/stamps/synth.sha $(KIT)/stamp
	mkdir -p $(LANE)/logs
	env DESIGN=spmv_lane OUT=$(LANE) DESIGN_JSON=designs/spmv_lane.json PERIOD_PS=1111 \
	  yosys -c flow/synth.tcl -l $(LANE)/logs/1_synth.log > /dev/null
	cat $(LANE)/reports/synth_vt.txt

$(LANE)/stamps/scan.sha: $(LANE)/1_synth.v flow/scan_swap.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/2_1_scan.odb: $(LANE)/stamps/scan.sha
	$(call openroad,flow/scan_swap.tcl,$(LANE)/logs/2_1_scan.log,$(LANE_ENV) INPUT=$(LANE)/1_synth.v)

$(LANE)/stamps/floorplan.sha: $(LANE)/2_1_scan.odb $(RULES)/partition.tcl flow/floorplan_lane.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LANE_ENV)

$(LANE)/2_2_floorplan.odb: $(LANE)/stamps/floorplan.sha
	$(call openroad,flow/floorplan_lane.tcl,$(LANE)/logs/2_2_floorplan.log,$(LANE_ENV) INPUT=$(LANE)/2_1_scan.odb)

$(LANE)/stamps/pdn.sha: $(LANE)/2_2_floorplan.odb $(RULES)/partition.tcl flow/pdn_lane.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/2_3_pdn.odb: $(LANE)/stamps/pdn.sha
	$(call openroad,flow/pdn_lane.tcl,$(LANE)/logs/2_3_pdn.log,$(LANE_ENV) INPUT=$(LANE)/2_2_floorplan.odb)

$(LANE)/stamps/gpl.sha: $(LANE)/2_3_pdn.odb $(RULES)/partition.tcl flow/global_place.tcl constraints/spmv_lane.func.sdc $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(LANE_ENV) DENSITY=0.60

$(LANE)/3_1_gpl.odb: $(LANE)/stamps/gpl.sha
	$(call openroad,flow/global_place.tcl,$(LANE)/logs/3_1_gpl.log,$(LANE_ENV) INPUT=$(LANE)/2_3_pdn.odb DENSITY=0.60)

$(LANE)/stamps/stitch.sha: $(LANE)/3_1_gpl.odb flow/scan_stitch.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/3_2_scan.odb: $(LANE)/stamps/stitch.sha
	$(call openroad,flow/scan_stitch.tcl,$(LANE)/logs/3_2_scan.log,$(LANE_ENV) INPUT=$(LANE)/3_1_gpl.odb)

$(LANE)/stamps/place.sha: $(LANE)/3_2_scan.odb $(RULES)/partition.tcl flow/place.tcl constraints/spmv_lane.func.sdc $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/3_3_place.odb: $(LANE)/stamps/place.sha
	$(call openroad,flow/place.tcl,$(LANE)/logs/3_3_place.log,$(LANE_ENV) INPUT=$(LANE)/3_2_scan.odb)
	head -n 2 $(LANE)/reports/place_timing.txt

# Back end of either level: clock tree, global and detailed routing, the timing ECO, fill,
# parasitics and GDS.
# Arguments: level folder, stage environment, constraints, GDS files to merge, LEFs for the
# GDS writer, detailed-routing script and its own settings, the ECO's own settings, and the
# routed stage that the finish reads (5_3_eco, or a later ECO stage of the level's own).
define back_end
$(1)/stamps/cts.sha: $(1)/3_3_place.odb flow/cts.tcl $(3) $(OPENROAD_COMMON) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(2)

$(1)/4_cts.odb: $(1)/stamps/cts.sha
	$$(call openroad,flow/cts.tcl,$(1)/logs/4_cts.log,$(2) INPUT=$(1)/3_3_place.odb)

$(1)/stamps/grt.sha: $(1)/4_cts.odb flow/global_route.tcl $(3) $(OPENROAD_COMMON) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(2)

$(1)/5_1_grt.odb: $(1)/stamps/grt.sha
	$$(call openroad,flow/global_route.tcl,$(1)/logs/5_1_grt.log,$(2) INPUT=$(1)/4_cts.odb)

$(1)/stamps/route.sha: $(1)/5_1_grt.odb $(6) $(OPENROAD_COMMON) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(2) $(7)

$(1)/5_2_route.odb: $(1)/stamps/route.sha
	$$(call openroad,$(6),$(1)/logs/5_2_route.log,$(2) $(7) INPUT=$(1)/5_1_grt.odb)

# Timing ECO on the routed database: repair on extracted parasitics at both corners, then
# incremental placement (flow/eco.tcl) and routing of what changed (flow/eco_route.tcl),
# driven by flow/eco.sh.
$(1)/stamps/eco.sha: $(1)/5_2_route.odb flow/eco.sh flow/eco.tcl flow/eco_steps.tcl flow/eco_route.tcl flow/far_contacts.py flow/edge_pins.tcl flow/port_buffers.tcl $(3) $(OPENROAD_COMMON) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) $(2) $(8)

$(1)/5_3_eco.odb: $(1)/stamps/eco.sha
	env $(2) $(8) INPUT=$(1)/5_2_route.odb bash flow/eco.sh $(1)

$(1)/stamps/finish.sha: $(1)/$(9).odb flow/finish.tcl $(OPENROAD_COMMON) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(1)/6_final.odb $(1)/6_final.def $(1)/6_final.v &: $(1)/stamps/finish.sha
	$$(call openroad,flow/finish.tcl,$(1)/logs/6_final.log,$(2) INPUT=$(1)/$(9).odb)

$(1)/6_final.spef: $(1)/6_final.odb flow/extract.tcl
	$$(call openroad,flow/extract.tcl,$(1)/logs/6_extract.log,$(2) INPUT=$(1)/6_final.odb)

# The GDS writer finds the LEFs from the DEF's folder.
$(1)/6_final.gds: $(1)/6_final.def $(4)
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(PLATFORM)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(5) --reference-dir $(1)
	env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$$(notdir $(1)) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(4)" -rd seal_file= -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 || { tail -n 20 $(1)/logs/6_gds.log; exit 1; }
endef

PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(RULE_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef
LANE_BACK_ENV := $(LANE_ENV) CORNERS="SS FF" HOLD_MARGIN=15 GRT_ADJUSTMENT=0.25 GRT_ALLOW_CONGESTION=0
TOP_BACK_ENV = $(TOP_ENV) CORNERS="SS FF" HOLD_MARGIN=10 CLOCK_TRUNK=1 GRT_ADJUSTMENT=0.15 GRT_ALLOW_CONGESTION=0 GRT_ITERATIONS=10
# The top's ECO estimates the nets that it changes with the wire resistance and capacitance
# that extraction gives the top's data wires (flow/common.tcl, source_wire_rc): 1.33 and 1.05
# times the kit's. Its repair then reads setup as extraction does. The same scaling in the
# tree and global-routing stages, where it also reaches the clock nets, whose estimates were
# within 15 ps of extraction, tripled the hold buffers and lost setup after the incremental
# route (runs T7 and T8).
# With that model the repair's estimate still read 15 to 26 ps better than extraction after
# its routing, and repair_design saw under half of extraction's slew violators (runs T6E and
# T6F), so the top's ECO repairs with margins (flow/eco.tcl). North and south port buffers
# that placement pulled away from their pins go back to them (flow/port_buffers.tcl). With
# them, the ECO's global route ended with one gcell over by one track after 10 congestion
# iterations (run T6G), and with 30 it converged.
# The ECO also times the ports against the reference register of the extracted layout,
# repairs the nets that extraction shows over the slew limit with wires of at
# most 100 um, gives registers with room a later clock by up to 50 ps (flow/eco_steps.tcl),
# repairs hold with 10 ps of margin, and routes only what the repair changed, so that every
# other net keeps the wire that the repair timed. The nets whose wires meet a pin away from its
# access point are routed again as well, since such a wire stopped release 1.0's incremental
# passes with DRT-1231. Should the router still stop, a full pass follows that routes every net
# afresh on the repair's global routes but keeps the port nets' wires, and nets whose global
# routes read over the slew limit join the slew repair (run R4's worst setup and slew came from
# routes that a full pass changed; ECO_PORT_SPACING, spaced port nets instead of kept ones,
# made the router too slow in run R5). A second round repairs on the extraction of the first
# round's routing, where the nets that it routed afresh show their real wires (run R8; a third
# round, R9, lost setup). A stop on DRT-1231 is first met by freeing the nets near the pin,
# port nets aside. A closing round then swaps threshold voltages for setup, repairs the
# extracted slew violators and hold, and routes only the nets that these change (flow/eco.sh,
# ECO_CLOSE).
TOP_ECO_ENV := ECO_ROUNDS=2 ECO_CLOSE=1 RC_R_SCALE=1.33 RC_C_SCALE=1.05 ECO_SETUP_MARGIN=15 ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=10 PORT_BUFFER_MAX_DX=10 \
  GRT_ITERATIONS=30 ECO_PORT_REFERENCES=1 ECO_SLEW_WIRE_UM=100 ECO_SKEW_MAX_PS=50 ECO_HOLD_MARGIN=10 ECO_ROUTE_ATTEMPTS=3 \
  ECO_FREE_FAR_UM=0.3 ECO_FREE_BAR_UM=0.05 ECO_KEEP_PORT_WIRES=1 ECO_ROUTE_SLEW=1

$(eval $(call back_end,$(LANE),$(LANE_BACK_ENV),constraints/spmv_lane.func.sdc,$(CELL_GDS),$(KIT_LEFS),flow/detail_route.tcl,,,5_3_eco))

lane-final: $(LANE)/6_final.gds $(LANE)/views/spmv_lane.lef

# Partition views from the final layout, one Liberty corner a session, with their setup arcs
# taken at the input transitions that the partition sees at the top (LANE_CONTEXT, written by
# make lane-context from the top's routed layout and committed; flow/views.tcl)
LANE_CONTEXT := constraints/spmv_lane.context.sdc

$(LANE)/stamps/views_final.sha: $(LANE)/6_final.odb $(LANE)/6_final.spef flow/views.tcl constraints/spmv_lane.func.sdc $(LANE_CONTEXT) $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE)/views/spmv_lane.lef $(foreach corner,ss tt ff,$(LANE)/views/spmv_lane_$(corner).lib) &: $(LANE)/stamps/views_final.sha
	for corner in SS TT FF; do \
	  $(call openroad,flow/views.tcl,$(LANE)/logs/views_final_$$corner.log,$(LANE_ENV) INPUT=$(LANE)/6_final.odb SPEF=$(LANE)/6_final.spef VIEWS=$(LANE)/views CORNER=$$corner CONTEXT=$(LANE_CONTEXT)); \
	done
	grep -h '^views:' $(foreach corner,SS TT FF,$(LANE)/logs/views_final_$(corner).log)

# Partition views for the top, from the placed database; figures that rest on them are estimates
LANE_VIEWS := $(LANE)/views_placed

$(LANE)/stamps/views.sha: $(LANE)/3_3_place.odb flow/views.tcl constraints/spmv_lane.func.sdc $(LANE_CONTEXT) $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LANE_VIEWS)/spmv_lane.lef: $(LANE)/stamps/views.sha
	for corner in SS TT FF; do \
	  $(call openroad,flow/views.tcl,$(LANE)/logs/views_$$corner.log,$(LANE_ENV) INPUT=$(LANE)/3_3_place.odb VIEWS=$(LANE_VIEWS) CORNER=$$corner CONTEXT=$(LANE_CONTEXT)); \
	done

# Cell counts of the lane's first synthesis at each gather queue depth. Only a copy of the
# package under build/ is changed.
lane-depth-count: $(KIT)/stamp
	for depth in 8 16 24 32; do \
	  mkdir -p $(LANE)/depth/$$depth; \
	  sed -e "s/GATHER_QUEUE_DEPTH = [0-9]*;/GATHER_QUEUE_DEPTH = $$depth;/" rtl/spmv_pkg.sv > $(LANE)/depth/$$depth/spmv_pkg.sv; \
	  env DESIGN=spmv_lane OUT=$(LANE)/depth/$$depth DESIGN_JSON=designs/spmv_lane.json PERIOD_PS=1111 \
	    PACKAGE=$(LANE)/depth/$$depth/spmv_pkg.sv yosys -c flow/synth.tcl -l $(LANE)/depth/$$depth/synth.log > /dev/null; \
	done
	for depth in 8 16 24 32; do \
	  echo "depth $$depth: $$(grep '^all' $(LANE)/depth/$$depth/reports/synth_vt.txt)"; \
	done | tee $(LANE)/depth/cells.txt

# Cluster top, with the lane as a black box in synthesis and as its views in layout

# The top is placed from the partition's views of its final layout.
LANE_FINAL_VIEWS := $(LANE)/views
TOP_ENV := DESIGN=spmv_cluster OUT=$(TOP) RULES=$(RULES)/top.tcl SDC=constraints/spmv_cluster.func.sdc TOP_LAYER=M7 PIN_H=M6 PIN_V=M7 LANE_VIEWS=$(LANE_FINAL_VIEWS)

# The crossbar keeps its own hierarchy, so that layout finds its cells by name.
TOP_SYNTH_ENV := PERIOD_PS=1111 BLACKBOX=spmv_lane KEEP_HIERARCHY=gather_crossbar

$(TOP)/stamps/synth.sha: flow/synth.tcl designs/spmv_cluster.json $(TOP_RTL) $(KIT)/stamp FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_SYNTH_ENV)

$(TOP)/1_synth.v: $(TOP)/stamps/synth.sha $(KIT)/stamp
	mkdir -p $(TOP)/logs
	env DESIGN=spmv_cluster OUT=$(TOP) DESIGN_JSON=designs/spmv_cluster.json $(TOP_SYNTH_ENV) \
	  yosys -c flow/synth.tcl -l $(TOP)/logs/1_synth.log > /dev/null
	cat $(TOP)/reports/synth_vt.txt

$(TOP)/stamps/scan.sha: $(TOP)/1_synth.v $(LANE_FINAL_VIEWS)/spmv_lane.lef $(LANE_FINAL_VIEWS)/spmv_lane_ss.lib $(LANE_FINAL_VIEWS)/spmv_lane_ff.lib flow/scan_swap.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/2_1_scan.odb: $(TOP)/stamps/scan.sha
	$(call openroad,flow/scan_swap.tcl,$(TOP)/logs/2_1_scan.log,$(TOP_ENV) INPUT=$(TOP)/1_synth.v)

$(TOP)/stamps/floorplan.sha: $(TOP)/2_1_scan.odb $(RULES)/top.tcl flow/floorplan_cluster.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_ENV)

$(TOP)/2_2_floorplan.odb: $(TOP)/stamps/floorplan.sha
	$(call openroad,flow/floorplan_cluster.tcl,$(TOP)/logs/2_2_floorplan.log,$(TOP_ENV) INPUT=$(TOP)/2_1_scan.odb)

$(TOP)/stamps/pdn.sha: $(TOP)/2_2_floorplan.odb $(RULES)/top.tcl flow/pdn_cluster.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/2_3_pdn.odb: $(TOP)/stamps/pdn.sha
	$(call openroad,flow/pdn_cluster.tcl,$(TOP)/logs/2_3_pdn.log,$(TOP_ENV) INPUT=$(TOP)/2_2_floorplan.odb)

# The spine is about 43% full: a density target a little above that, with routability-driven
# spreading, keeps the crossbar's cells from packing where its wiring meets.
TOP_GPL_ENV := DENSITY=0.55 ROUTABILITY=1

$(TOP)/stamps/gpl.sha: $(TOP)/2_3_pdn.odb $(RULES)/top.tcl flow/global_place.tcl constraints/spmv_cluster.func.sdc $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_ENV) $(TOP_GPL_ENV)

$(TOP)/3_1_gpl.odb: $(TOP)/stamps/gpl.sha
	$(call openroad,flow/global_place.tcl,$(TOP)/logs/3_1_gpl.log,$(TOP_ENV) $(TOP_GPL_ENV) INPUT=$(TOP)/2_3_pdn.odb)

$(TOP)/stamps/stitch.sha: $(TOP)/3_1_gpl.odb flow/scan_stitch.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/3_2_scan.odb: $(TOP)/stamps/stitch.sha
	$(call openroad,flow/scan_stitch.tcl,$(TOP)/logs/3_2_scan.log,$(TOP_ENV) INPUT=$(TOP)/3_1_gpl.odb)

# Cells that the global placer left outside the spine move to its edge before legalization,
# and the west pins move off the spine's M6 straps.
$(TOP)/stamps/spine.sha: $(TOP)/3_2_scan.odb flow/spine_cells.tcl flow/edge_pins.tcl flow/port_buffers.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/3_2_spine.odb: $(TOP)/stamps/spine.sha
	$(call openroad,flow/spine_cells.tcl,$(TOP)/logs/3_2_spine.log,$(TOP_ENV) INPUT=$(TOP)/3_2_scan.odb)

$(TOP)/stamps/place.sha: $(TOP)/3_2_spine.odb $(RULES)/top.tcl flow/place.tcl constraints/spmv_cluster.func.sdc $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/3_3_place.odb: $(TOP)/stamps/place.sha
	$(call openroad,flow/place.tcl,$(TOP)/logs/3_3_place.log,$(TOP_ENV) INPUT=$(TOP)/3_2_spine.odb)
	head -n 2 $(TOP)/reports/place_timing.txt

$(eval $(call back_end,$(TOP),$(TOP_BACK_ENV),constraints/spmv_cluster.func.sdc flow/cts_hang.tcl flow/cts_trunk.tcl,$(CELL_GDS) $(LANE)/6_final.gds,$(KIT_LEFS) $(LANE_FINAL_VIEWS)/spmv_lane.lef,flow/detail_route_top.tcl,,$(TOP_ECO_ENV),5_5_close))

# Port buffers at their pins' edge of the spine, on the timing ECO's routed result
# The placement stages move a north or south port buffer only by its distance from the pin's
# x, and the timing ECO leaves input port nets to their buffers' placement, so a buffer could
# stay in the far half of the spine: in run R13, nz_tdata[21]'s port buffer, 144 um of wire
# from its pin, had 0.338 ns at its input against the 0.32 ns slew limit. This stage moves
# each north or south port buffer further than PORT_BUFFER_MAX_UM from its pin's spine edge
# row at the pin's x to that row, and routes only the nets that this changes
# (flow/port_eco.tcl, flow/port_eco.sh), with the timing ECO's routing session and settings.
TOP_PORT_ECO_ENV := PORT_BUFFER_MAX_UM=10 ECO_PORT_REFERENCES=1 GRT_ITERATIONS=30

$(TOP)/stamps/ports.sha: $(TOP)/5_3_eco.odb flow/port_eco.sh flow/port_eco.tcl flow/eco_route.tcl flow/eco_steps.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_BACK_ENV) $(TOP_PORT_ECO_ENV)

$(TOP)/5_4_ports.odb: $(TOP)/stamps/ports.sha
	env $(TOP_BACK_ENV) $(TOP_PORT_ECO_ENV) INPUT=$(TOP)/5_3_eco.odb bash flow/port_eco.sh $(TOP)

# Closing round on the port stage's result
# The moved buffers' nets and the nets that a router stop frees are routed afresh, and the
# port budgets' reference register can change with them, so the stage's extraction can read
# setup or hold under its targets (run R14: -4.7 ps setup at SS and -3.9 ps hold at FF, all
# on nz_tdata and nz_tvalid port paths into compaction). The timing ECO's closing round
# (flow/eco.sh with the top's settings, rounds skipped by ECO_FIRST_ROUND) then runs once
# more on it: threshold-voltage swaps for setup, extracted slew and hold repair, and routing
# of only the nets that these change. It works in its own folder, close/, where flow/eco.sh
# reads the port stage's violation report as the last router's.
$(TOP)/stamps/close.sha: $(TOP)/5_4_ports.odb flow/eco.sh flow/eco.tcl flow/eco_steps.tcl flow/eco_route.tcl flow/edge_pins.tcl flow/port_buffers.tcl $(OPENROAD_COMMON) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(TOP_BACK_ENV) $(TOP_ECO_ENV)

$(TOP)/5_5_close.odb: $(TOP)/stamps/close.sha
	rm -rf $(TOP)/close
	mkdir -p $(TOP)/close/logs $(TOP)/close/reports
	cp $(TOP)/ports/reports/eco_drc.rpt $(TOP)/close/reports/eco_drc.rpt
	env $(TOP_BACK_ENV) $(TOP_ECO_ENV) OUT=$(TOP)/close ECO_FIRST_ROUND=3 INPUT=$(TOP)/5_4_ports.odb bash flow/eco.sh $(TOP)/close
	mv $(TOP)/close/5_3_eco.spef $(TOP)/5_5_close.spef
	mv $(TOP)/close/5_3_eco.odb $(TOP)/5_5_close.odb

cluster-final: $(TOP)/6_final.gds $(TOP)/6_final.spef

# The partition's input transitions at the top, from the top's final layout, for the views'
# setup arcs. The file is committed; a new top layout that moves them is written again here
# by hand, and the partition's views and the top then follow it.
lane-context: $(TOP)/6_final.odb $(TOP)/6_final.spef
	$(call openroad,flow/lane_context.tcl,$(TOP)/logs/lane_context.log,$(TOP_ENV) INPUT=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef CONTEXT=$(LANE_CONTEXT))
	grep -h '^lane_context' $(TOP)/logs/lane_context.log

# Sign-off of both levels from their final layouts, and the project's own checks
signoff: lane-final cluster-final
	THREADS=$(THREADS) flow/signoff.sh

# CI
# tests/ci.sh runs the sign-off function checks, the model and unit testbenches, and ci-flow:
# the partition through placement, held to its constraints, macros and supplies and to the
# floorplan's targets, then the early sign-off run of each level.

ci:
	tests/ci.sh

ci-flow: ci-lane check-floorplan ci-early

LANE_PLACED := $(LANE)/3_3_place.odb

ci-lane: $(LANE_PLACED)
	$(call openroad,flow/check_placed.tcl,$(LANE)/logs/check_func.log,$(LANE_ENV) INPUT=$(LANE_PLACED) MODE_SDC=constraints/spmv_lane.func.sdc)
	$(call openroad,flow/check_placed.tcl,$(LANE)/logs/check_shift.log,$(LANE_ENV) INPUT=$(LANE_PLACED) MODE_SDC=constraints/spmv_lane.shift.sdc OTHER_MODES=constraints/spmv_lane.func.sdc)
	grep -h check_placed $(LANE)/logs/check_func.log $(LANE)/logs/check_shift.log

check-floorplan: $(LANE_PLACED) $(RULES)/partition.tcl
	openroad -python -exit flow/check_floorplan.py --db $(LANE_PLACED) --rules $(RULES)/partition.tcl \
	  --limits signoff/spmv_lane.limits.toml --top-layer M6 2>&1 | grep -E '^(PASS|FAIL|check_floorplan)'

ci-early: $(LANE_PLACED) $(LANE_VIEWS)/spmv_lane.lef $(TOP)/1_synth.v
	signoff run signoff/spmv_lane.toml --early $(LANE_PLACED)
	signoff run signoff/spmv_cluster.toml --early $(TOP)/1_synth.v -D lane_views=$(LANE_VIEWS)

# Reset proofs of the two lost-reset mutants that survive sign-off, about 35 s. Work files go
# to MUTANT_PROOF_DIR (default /tmp/spmv_mutant_proofs).
mutant-proofs:
	python3 tests/formal/reset_flush.py

clean:
	rm -rf $(LANE) $(TOP) $(RULES) $(KIT)

# Hand-off views of both levels
include flow/views.mk
