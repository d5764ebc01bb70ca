# ECO FLOW
# The ECO starts from the frozen block's routed database and writes only under its own folder.
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_FLOW_STAMPS = $(ECO_FLOW_DIR)/stamps
# The frozen netlist and database are stamp inputs and never prerequisites, so that make does not
# reach into the frozen flow's rules from here. They must be built before the ECO (make gds).
ECO_START = $(FLOW_DIR)/6_final.odb
FROZEN_SYNTH = $(FLOW_DIR)/1_synth.v
ECO_ADDED_REGISTERS ?= 18
ECO_BIN_UM ?= 5
ECO_BIN_FILL ?= 0.7
# Rounds in which each new cell moves to the mean of its nets, after the spreading (eco/place.tcl).
ECO_RELAX_ROUNDS ?= 6
# The routed fix round: the hold margin at the fast corner, the delay buffer (used only where a
# slower flavour leaves a miss) and its delay at the fast and slow corners (the sign-off's FF and
# SS reports of the ECO run on run 7's database read 13 and 28 ps for this buffer in chains; the
# fast figure is taken low and the slow one high, so that a chain is never too short for hold nor
# too long for setup), and the slew margin.
FIX_HOLD_MARGIN_PS ?= 5
FIX_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
FIX_HOLD_BUFFER_FAST_PS ?= 10
FIX_HOLD_BUFFER_SLOW_PS ?= 35
FIX_SLEW_MARGIN_PS ?= 20
FIX_ROUND_SETTINGS = FIX_HOLD_MARGIN_PS FIX_HOLD_BUFFER FIX_HOLD_BUFFER_FAST_PS FIX_HOLD_BUFFER_SLOW_PS \
  FIX_SLEW_MARGIN_PS ROUTE_REPAIR_SETUP_MARGIN_PS REPAIR_DONT_USE \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MIN_ROUTING_LAYER ROUTING_ADJUSTMENT_M2 \
  ROUTING_ADJUSTMENT_M3 ROUTING_ADJUSTMENT_UPPER CLOCK_WIRE_LAYER

# The timing stages read their own copies of the sequential libraries, made as the frozen flow
# makes its own.
ECO_LIB_DIR = $(ECO_FLOW_DIR)/lib
ECO_SLOW_LIBS = $(call kit_libs,SS,$(VT_LIST),$(ECO_LIB_DIR))
ECO_FAST_LIBS = $(call kit_libs,FF,$(VT_LIST),$(ECO_LIB_DIR))
ECO_SEQ_LIBS = $(filter $(ECO_LIB_DIR)/%,$(ECO_SLOW_LIBS) $(ECO_FAST_LIBS))

# The patched copy is listed when a recipe runs, after eco-sources has written it.
ECO_RTL_LIST = $(ECO_SRC)/rtl/harq_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '/harq_pkg\.sv$$' | LC_ALL=C sort)

# Assignments later on a command line win, so these replace the frozen flow's values.
ECO_ENV = $(FLOW_ENV) FLOW_DIR=$(ECO_FLOW_DIR) SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)"
eco_stage = @echo "eco $(notdir $@)"; $(ECO_ENV) IN_DB=$(1) OUT_DB=$@ $(2) > $(@:.odb=.log) 2>&1 \
  || { tail -40 $(@:.odb=.log); exit 1; }

.PHONY: eco-synth eco-cones eco-place eco-scan eco-pre-route eco-route eco-repair eco-fix eco-final eco-gds eco-signoff eco-own-checks eco-handoff eco-flow-force
eco-synth: $(ECO_FLOW_DIR)/1_synth.v
eco-cones: $(ECO_FLOW_DIR)/2_cones.odb $(ECO_FLOW_DIR)/frozen_except.toml
eco-place: $(ECO_FLOW_DIR)/3_1_place.odb
eco-scan: $(ECO_FLOW_DIR)/3_2_scan_stitch.odb
eco-pre-route: $(ECO_FLOW_DIR)/3_3_repair.odb $(ECO_FLOW_DIR)/frozen_except.toml
eco-route: $(ECO_FLOW_DIR)/4_route.odb
eco-repair: $(ECO_FLOW_DIR)/5_repair.odb
eco-fix: $(ECO_FLOW_DIR)/5_2_fix.odb
eco-final: $(ECO_FLOW_DIR)/6_final.odb
eco-gds: $(ECO_FLOW_DIR)/6_final.gds $(ECO_FLOW_DIR)/frozen_except.toml
eco-flow-force: $(ECO_SEQ_LIBS)

$(ECO_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.tmp
	@test $$(grep -c 'when : "(ENA)' $<) -gt 0 && ! grep -q 'when : "(ENA)' $@.tmp
	@mv $@.tmp $@

# STAMPS
$(ECO_FLOW_STAMPS)/1_synth.stamp: $(ECO_STAMPS)/sources.done eco-force
	@$(STAMP) $@ $(ECO_RTL_LIST) flow/synth.tcl eco/registers.py $(FROZEN_SYNTH) \
	  $(KIT_SLOW_LIBS) $(MACRO_LIBS) $(FLOW_HOME)/scripts/abc_speed.script \
	  $(call settings_of,$(SYNTH_SETTINGS) ECO_ADDED_REGISTERS)

$(ECO_FLOW_STAMPS)/2_cones.stamp: $(ECO_FLOW_DIR)/1_synth.v eco-flow-force
	@$(STAMP) $@ $< $(ECO_START) $(FROZEN_SYNTH) eco/patch_cones.py $(ECO_SLOW_LIBS) \
	  $(call settings_of,PORT_BUFFER_CELL)

$(ECO_FLOW_STAMPS)/frozen_except.stamp: $(ECO_FLOW_DIR)/2_cones.odb eco-flow-force
	@$(STAMP) $@ $(ECO_FLOW_DIR)/2_cones.rpt $(ECO_FLOW_DIR)/1_synth_registers.rpt eco/frozen_except.py

$(ECO_FLOW_STAMPS)/3_1_place.stamp: $(ECO_FLOW_DIR)/2_cones.odb eco-flow-force
	@$(STAMP) $@ $< $(ECO_FLOW_DIR)/2_cones_cells.txt eco/place.tcl flow/common.tcl \
	  $(call settings_of,ECO_BIN_UM ECO_BIN_FILL ECO_RELAX_ROUNDS)

$(ECO_FLOW_STAMPS)/3_2_scan_stitch.stamp: $(ECO_FLOW_DIR)/3_1_place.odb eco-flow-force
	@$(STAMP) $@ $< eco/scan.py $(call settings_of,SCAN_CHAINS)

$(ECO_FLOW_STAMPS)/3_3_repair.stamp: $(ECO_FLOW_DIR)/3_2_scan_stitch.odb eco-flow-force
	@$(STAMP) $@ $< $(ECO_FLOW_DIR)/2_cones_cells.txt $(ECO_FLOW_DIR)/2_cones_nets.txt \
	  $(ECO_FLOW_DIR)/3_2_scan_stitch_nets.txt eco/repair.tcl flow/common.tcl flow/corners.tcl \
	  $(SDC_FILES) $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(MACRO_LIBS) $(call settings_of,$(CTS_SETTINGS))

$(ECO_FLOW_STAMPS)/4_route.stamp: $(ECO_FLOW_DIR)/3_3_repair.odb eco-flow-force
	@$(STAMP) $@ $< $(ECO_START) eco/route.tcl flow/common.tcl flow/corners.tcl $(SDC_FILES) \
	  $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(MACRO_LIBS) \
	  $(call settings_of,$(DETAILED_ROUTE_SETTINGS) ROUTING_ADJUSTMENT_M2 ROUTING_ADJUSTMENT_M3 \
	  ROUTING_ADJUSTMENT_UPPER CLOCK_WIRE_LAYER REPAIR_DONT_USE)

$(ECO_FLOW_STAMPS)/5_repair.stamp: $(ECO_FLOW_DIR)/4_route.odb eco-flow-force
	@$(STAMP) $@ $< flow/route_repair.sh flow/route_repair.tcl flow/route_repair_fast.tcl \
	  flow/route_repair_apply.tcl flow/common.tcl $(SDC_FILES) constraints/harq_combiner_shift.sdc \
	  $(PLATFORM_DIR)/setRC.tcl $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) $(MACRO_LIBS) \
	  $(call settings_of,$(ROUTE_REPAIR_SETTINGS))

$(ECO_FLOW_STAMPS)/5_2_fix.stamp: $(ECO_FLOW_DIR)/5_repair.odb eco-flow-force
	@$(STAMP) $@ $< eco/fix_round.sh eco/fix_extract.tcl eco/fix_list.tcl eco/fix_apply.tcl \
	  eco/fix_report.py flow/common.tcl $(SDC_FILES) constraints/harq_combiner_shift.sdc \
	  $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(ECO_SLOW_LIBS) $(ECO_FAST_LIBS) \
	  $(MACRO_LIBS) $(call settings_of,$(FIX_ROUND_SETTINGS))

$(ECO_FLOW_STAMPS)/6_final.stamp: $(ECO_FLOW_DIR)/5_2_fix.odb eco-flow-force
	@$(STAMP) $@ $< flow/finish.tcl flow/common.tcl flow/corners.tcl $(SDC_FILES) $(ECO_SLOW_LIBS) \
	  $(ECO_FAST_LIBS) $(MACRO_LIBS) $(call settings_of,$(FINISH_SETTINGS))

$(ECO_FLOW_STAMPS)/6_final_gds.stamp: $(ECO_FLOW_DIR)/6_final.odb eco-flow-force
	@$(STAMP) $@ $< $(ECO_FLOW_DIR)/6_final.def $(GDS_FILES) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --set "GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)"

# STAGES
# Synthesis runs the frozen script and settings on the patched copy. Every frozen register must
# keep its name, since the cone copy finds the routed flops by name.
$(ECO_FLOW_DIR)/1_synth.v: $(ECO_FLOW_STAMPS)/1_synth.stamp
	@echo "eco $(notdir $@)"; mkdir -p $(ECO_FLOW_DIR); \
	  $(ECO_ENV) SLOW_LIBS="$(KIT_SLOW_LIBS)" RTL_FILES="$(ECO_RTL_LIST)" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_FLOW_DIR)/1_synth.log 2>&1 \
	  || { tail -40 $(ECO_FLOW_DIR)/1_synth.log; exit 1; }
	@$(PYTHON) eco/registers.py $(FROZEN_SYNTH) $@ $(ECO_FLOW_DIR)/1_synth_registers.rpt \
	  --added $(ECO_ADDED_REGISTERS) || { rm -f $@; exit 1; }

$(ECO_FLOW_DIR)/2_cones.odb: $(ECO_FLOW_STAMPS)/2_cones.stamp
	$(call eco_stage,$(ECO_START),FROZEN_SYNTH=$(FROZEN_SYNTH) PATCHED_SYNTH=$(ECO_FLOW_DIR)/1_synth.v \
	  $(OPENROAD_CMD) -python eco/patch_cones.py)

# The sign-off's frozen table includes the names of the removed cells and new flops from here.
# It is made with the cone copy, so that the sign-off configuration reads before routing.
$(ECO_FLOW_DIR)/frozen_except.toml: $(ECO_FLOW_STAMPS)/frozen_except.stamp
	@$(PYTHON) eco/frozen_except.py $(ECO_FLOW_DIR)/2_cones.rpt $(ECO_FLOW_DIR)/1_synth_registers.rpt $@

$(ECO_FLOW_DIR)/3_1_place.odb: $(ECO_FLOW_STAMPS)/3_1_place.stamp
	$(call eco_stage,$(ECO_FLOW_DIR)/2_cones.odb,ECO_CELLS=$(ECO_FLOW_DIR)/2_cones_cells.txt ECO_BIN_UM=$(ECO_BIN_UM) ECO_BIN_FILL=$(ECO_BIN_FILL) ECO_RELAX_ROUNDS=$(ECO_RELAX_ROUNDS) \
	  $(OPENROAD_CMD) eco/place.tcl)

$(ECO_FLOW_DIR)/3_2_scan_stitch.odb: $(ECO_FLOW_STAMPS)/3_2_scan_stitch.stamp
	$(call eco_stage,$(ECO_FLOW_DIR)/3_1_place.odb,$(OPENROAD_CMD) -python eco/scan.py)

$(ECO_FLOW_DIR)/3_3_repair.odb: $(ECO_FLOW_STAMPS)/3_3_repair.stamp
	$(call eco_stage,$(ECO_FLOW_DIR)/3_2_scan_stitch.odb,ECO_CELLS=$(ECO_FLOW_DIR)/2_cones_cells.txt \
	  ECO_NETS="$(ECO_FLOW_DIR)/2_cones_nets.txt $(ECO_FLOW_DIR)/3_2_scan_stitch_nets.txt" \
	  $(OPENROAD_CMD) eco/repair.tcl)

# Every net is routed again, with the frozen flow's layers and router settings. The frozen
# database is read at the end only to count the wires that changed.
$(ECO_FLOW_DIR)/4_route.odb: $(ECO_FLOW_STAMPS)/4_route.stamp
	$(call eco_stage,$(ECO_FLOW_DIR)/3_3_repair.odb,ECO_START=$(ECO_START) $(OPENROAD_CMD) eco/route.tcl)

# The frozen flow's routed repair serves unchanged: threshold voltage swaps found on extracted
# parasitics, in both modes, with hold at the fast corner.
$(ECO_FLOW_DIR)/5_repair.odb: $(ECO_FLOW_STAMPS)/5_repair.stamp
	$(call eco_stage,$(ECO_FLOW_DIR)/4_route.odb,flow/route_repair.sh)

# The last misses that the routed repair cannot mend are mended on the routed database by a
# scripted round (eco/fix_round.sh): hold endpoints within the margin at the fast corner take a
# slower threshold voltage at the capture flop or its driver, and drivers of any pin within the
# slew margin, outputs too, a faster one, all judged on the sign-off's extraction. Only an endpoint
# that would still miss gets delay buffers, and only then are the new cells placed and their nets
# routed again.
$(ECO_FLOW_DIR)/5_2_fix.odb: $(ECO_FLOW_STAMPS)/5_2_fix.stamp
	$(call eco_stage,$(ECO_FLOW_DIR)/5_repair.odb,PYTHON=$(PYTHON) \
	  $(foreach name,$(FIX_ROUND_SETTINGS),$(name)="$($(name))") eco/fix_round.sh)

$(ECO_FLOW_DIR)/6_final.odb: $(ECO_FLOW_STAMPS)/6_final.stamp
	$(call eco_stage,$(ECO_FLOW_DIR)/5_2_fix.odb,$(OPENROAD_CMD) flow/finish.tcl)

# The technology file finds its LEFs relative to the DEF's folder, so it is written there.
$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_STAMPS)/6_final_gds.stamp
	@echo "eco $(notdir $@)"
	@$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO_FLOW_DIR)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(ECO_FLOW_DIR) > $(ECO_FLOW_DIR)/6_final_gds.log 2>&1
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=harq_combiner \
	  -rd in_def=$(ECO_FLOW_DIR)/6_final.def -rd in_files="$(GDS_FILES)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(ECO_FLOW_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_FLOW_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/6_final_gds.log; exit 1; }

# SIGN-OFF
ECO_CONFIG = signoff/harq_combiner_eco.toml
ECO_SIGNOFF_DIR = $(ECO_DIR)/signoff/harq_combiner_eco
eco-signoff: eco-gds
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_DIR)

eco-own-checks: eco-sources
	@$(MAKE) --no-print-directory own-checks OWN_DIR=$(ECO_DIR)/own OWN_SOURCES=$(ECO_SRC) \
	  OWN_DB=$(ECO_FLOW_DIR)/6_final.odb SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)

# HAND-OFF VIEWS
# As for the frozen block, make eco-gds must have built the database and GDS first.
eco-handoff:
	@$(MAKE) --no-print-directory handoff-views HANDOFF_DB=$(ECO_FLOW_DIR)/6_final.odb \
	  HANDOFF_GDS=$(ECO_FLOW_DIR)/6_final.gds HANDOFF_DIR=build/handoff/harq_combiner_eco
