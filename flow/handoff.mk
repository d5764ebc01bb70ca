# HAND-OFF VIEWS
# make handoff-views reads the final database and GDS that make gds left, and never builds them.
# It ends with make handoff-sta, the stand-alone read of the hand-off SDC.
# A second configuration gets its own views by calling make handoff-views with its own
# HANDOFF_DB, HANDOFF_GDS, HANDOFF_SDC and HANDOFF_DIR. make handoff (Makefile) builds both.
HANDOFF_DESIGN ?= harq_combiner
HANDOFF_DB ?= $(FLOW_DIR)/6_final.odb
HANDOFF_GDS ?= $(FLOW_DIR)/6_final.gds
HANDOFF_SDC ?= constraints/harq_combiner_func.sdc constraints/harq_combiner_shift.sdc
HANDOFF_DIR ?= build/handoff/$(HANDOFF_DESIGN)
HANDOFF_WORK ?= build/handoff/work/$(notdir $(HANDOFF_DIR))
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_RC_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_LIBS_SS = $(SLOW_LIBS)
HANDOFF_LIBS_TT = $(subst _SS_,_TT_,$(SLOW_LIBS))
HANDOFF_LIBS_FF = $(FAST_LIBS)

HANDOFF_STEM = $(HANDOFF_DIR)/$(HANDOFF_DESIGN)
HANDOFF_STAMPS = $(HANDOFF_WORK)/stamps
HANDOFF_LOGS = $(HANDOFF_WORK)/logs
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
handoff_mode = $(patsubst $(HANDOFF_DESIGN)_%,%,$(basename $(notdir $(1))))
handoff_spef = $(HANDOFF_DIR)/spef/$(HANDOFF_DESIGN)_$(1).spef
handoff_lib = $(HANDOFF_DIR)/lib/$(HANDOFF_DESIGN)_$(1)_$(call handoff_mode,$(2)).lib
handoff_sdc = $(HANDOFF_DIR)/sdc/$(HANDOFF_DESIGN)_$(call handoff_mode,$(2))_$(1).sdc
handoff_figures = $(HANDOFF_WORK)/sdc/$(HANDOFF_DESIGN)_$(call handoff_mode,$(2))_$(1).figures
handoff_sta_report = $(HANDOFF_WORK)/sta/$(HANDOFF_DESIGN)_$(call handoff_mode,$(2))_$(1).rpt
HANDOFF_ABSTRACT = $(HANDOFF_STEM).v $(HANDOFF_STEM)_lvs.v $(HANDOFF_STEM).lef
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach sdc,$(HANDOFF_SDC),$(call handoff_lib,$(corner),$(sdc))))
HANDOFF_CONSTRAINTS = $(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach sdc,$(HANDOFF_SDC),$(call handoff_sdc,$(corner),$(sdc))))
HANDOFF_STA_REPORTS = $(foreach corner,$(HANDOFF_CORNERS),\
  $(foreach sdc,$(HANDOFF_SDC),$(call handoff_sta_report,$(corner),$(sdc))))

# A step writes its log under the work folder. When it fails, its outputs are removed, so that
# the next run does not take them for current, and the log's end is shown.
handoff_run = @echo "$(notdir $@)"; mkdir -p $(HANDOFF_LOGS) $(@D); \
  $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 || { rm -f $(3); tail -30 $(HANDOFF_LOGS)/$(2).log; exit 1; }

.PHONY: handoff-views handoff-sta handoff-force
handoff-views: $(HANDOFF_STEM).gds $(HANDOFF_ABSTRACT) $(HANDOFF_STEM)_pins.csv \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(corner))) \
  $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/lib/$(HANDOFF_DESIGN)_arcs.txt $(HANDOFF_CONSTRAINTS) handoff-sta

handoff-force:

# STAMPS OF THE FLOW'S RESULTS
# The database and the GDS are read through their stamps only, so that no rule here can start
# the flow.
$(HANDOFF_STAMPS)/database.stamp: handoff-force
	@$(STAMP) $@ $(HANDOFF_DB)

$(HANDOFF_STAMPS)/gds.stamp: handoff-force
	@$(STAMP) $@ $(HANDOFF_GDS)

# GDS
$(HANDOFF_STEM).gds: $(HANDOFF_STAMPS)/gds.stamp
	@echo "$(notdir $@)"; mkdir -p $(@D); cp $(HANDOFF_GDS) $@

# NETLISTS AND ABSTRACT
$(HANDOFF_STAMPS)/abstract.stamp: $(HANDOFF_STAMPS)/database.stamp handoff-force
	@$(STAMP) $@ $< scripts/handoff_abstract.tcl

$(HANDOFF_ABSTRACT) &: $(HANDOFF_STAMPS)/abstract.stamp
	$(call handoff_run,THREADS=$(THREADS) IN_DB=$(HANDOFF_DB) OUT_NETLIST=$(HANDOFF_STEM).v \
	  OUT_LVS_NETLIST=$(HANDOFF_STEM)_lvs.v OUT_LEF=$(HANDOFF_STEM).lef \
	  $(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl,abstract,$(HANDOFF_ABSTRACT))

# PIN ORDER
# The script also holds the abstract's pins to the database's and fails on any difference.
$(HANDOFF_STAMPS)/pins.stamp: $(HANDOFF_STAMPS)/database.stamp $(HANDOFF_STEM).lef handoff-force
	@$(STAMP) $@ $(filter-out handoff-force,$^) scripts/pin_order.py $(TECH_LEF)

$(HANDOFF_STEM)_pins.csv: $(HANDOFF_STAMPS)/pins.stamp
	$(call handoff_run,$(OPENROAD) -no_init -no_splash -exit -python scripts/pin_order.py \
	  $(HANDOFF_DB) $@ --abstract $(HANDOFF_STEM).lef --tech-lef $(TECH_LEF),pins,$@)
	@grep -v -e '^\[INFO' -e '^swig' $(HANDOFF_LOGS)/pins.log

# PARASITICS
define handoff_parasitics
$(HANDOFF_STAMPS)/spef_$(1).stamp: $(HANDOFF_STAMPS)/database.stamp handoff-force
	@$$(STAMP) $$@ $$< scripts/handoff_parasitics.tcl $(HANDOFF_RC_RULES) --set "CORNER=$(1)"

$(call handoff_spef,$(1)): $(HANDOFF_STAMPS)/spef_$(1).stamp
	$$(call handoff_run,THREADS=$(THREADS) IN_DB=$(HANDOFF_DB) CORNER=$(1) \
	  RC_RULES=$(HANDOFF_RC_RULES) OUT_SPEF=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_parasitics.tcl,spef_$(1),$$@)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(corner))))

# CONSTRAINTS
# The mode files source the sign-off's helper and read a flow variable, so they can't go out as
# they are. The chip gets one file for each mode and corner, written in a session that reads the
# mode file as the sign-off does and turns every port delay into a plain figure. The session
# also keeps the mode file's own timing figures for the stand-alone read below.
define handoff_constraints
$(HANDOFF_STAMPS)/sdc_$(1)_$(call handoff_mode,$(2)).stamp: $(HANDOFF_STAMPS)/database.stamp \
  $(call handoff_spef,$(1)) handoff-force
	@$$(STAMP) $$@ $$(filter-out handoff-force,$$^) $(2) scripts/handoff_sdc.tcl \
	  $(HANDOFF_LIBS_$(1)) $(MACRO_LIBS)

$(call handoff_sdc,$(1),$(2)) $(call handoff_figures,$(1),$(2)) &: \
  $(HANDOFF_STAMPS)/sdc_$(1)_$(call handoff_mode,$(2)).stamp
	$$(call handoff_run,THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) IN_DB=$(HANDOFF_DB) \
	  DESIGN=$(HANDOFF_DESIGN) CORNER=$(1) MODE=$(call handoff_mode,$(2)) \
	  CORNER_LIBS="$(HANDOFF_LIBS_$(1))" MACRO_LIBS="$(MACRO_LIBS)" MODE_SDC=$(2) \
	  SPEF=$(call handoff_spef,$(1)) OUT_SDC=$(call handoff_sdc,$(1),$(2)) \
	  OUT_FIGURES=$(call handoff_figures,$(1),$(2)) \
	  $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl,sdc_$(1)_$(call handoff_mode,$(2)),$(call \
	  handoff_sdc,$(1),$(2)) $(call handoff_figures,$(1),$(2)))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach sdc,$(HANDOFF_SDC),\
  $(eval $(call handoff_constraints,$(corner),$(sdc)))))

# The timing views read a copy of the mode file without drivers.
define handoff_model_constraints
$(HANDOFF_WORK)/sdc/$(notdir $(1)): $(1) scripts/model_sdc.py
	@$(PYTHON) scripts/model_sdc.py $$< $$@
endef
$(foreach sdc,$(HANDOFF_SDC),$(eval $(call handoff_model_constraints,$(sdc))))

# TIMING VIEWS
define handoff_timing
$(HANDOFF_STAMPS)/$(notdir $(basename $(call handoff_lib,$(1),$(2)))).stamp: \
  $(HANDOFF_STAMPS)/database.stamp $(call handoff_spef,$(1)) $(HANDOFF_WORK)/sdc/$(notdir $(2)) \
  handoff-force
	@$$(STAMP) $$@ $$(filter-out handoff-force,$$^) scripts/handoff_timing.tcl \
	  $(HANDOFF_LIBS_$(1)) $(MACRO_LIBS)

$(call handoff_lib,$(1),$(2)): \
  $(HANDOFF_STAMPS)/$(notdir $(basename $(call handoff_lib,$(1),$(2)))).stamp
	$$(call handoff_run,THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) IN_DB=$(HANDOFF_DB) \
	  CORNER=$(1) MODE=$(call handoff_mode,$(2)) CORNER_LIBS="$(HANDOFF_LIBS_$(1))" \
	  MACRO_LIBS="$(MACRO_LIBS)" MODEL_SDC=$(HANDOFF_WORK)/sdc/$(notdir $(2)) \
	  SPEF=$(call handoff_spef,$(1)) LIBRARY_NAME=$$(notdir $$(basename $$@)) OUT_LIB=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl,$(1)_$(call handoff_mode,$(2)),$$@)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach sdc,$(HANDOFF_SDC),\
  $(eval $(call handoff_timing,$(corner),$(sdc)))))

$(HANDOFF_DIR)/lib/$(HANDOFF_DESIGN)_arcs.txt: $(HANDOFF_LIBERTY) scripts/liberty_arcs.py
	$(call handoff_run,$(PYTHON) scripts/liberty_arcs.py $@ $(HANDOFF_LIBERTY),arcs,$@)

# STAND-ALONE READ
# Each hand-off SDC is read by OpenSTA alone, with the hand-off netlist and that corner's
# parasitics and libraries, as the chip will read it. Any warning or error fails the read, and so
# does a figure that differs from the mode file's. The libraries are those of the views, whose
# sequential files are edited as flow.mk edits them, because with the kit's own files the gated
# registers have no clock in shift mode.
HANDOFF_STA ?= sta

define handoff_read
$(call handoff_sta_report,$(1),$(2)): $(call handoff_sdc,$(1),$(2)) $(call handoff_figures,$(1),$(2)) \
  $(HANDOFF_STEM).v $(call handoff_spef,$(1)) scripts/handoff_sta.tcl
	$$(call handoff_run,CORNER_LIBS="$(HANDOFF_LIBS_$(1))" MACRO_LIBS="$(MACRO_LIBS)" \
	  NETLIST=$(HANDOFF_STEM).v SPEF=$(call handoff_spef,$(1)) SDC=$(call handoff_sdc,$(1),$(2)) \
	  DESIGN=$(HANDOFF_DESIGN) CORNER=$(1) MODE=$(call handoff_mode,$(2)) \
	  REFERENCE=$(call handoff_figures,$(1),$(2)) OUT=$$@ \
	  $(HANDOFF_STA) -no_init -no_splash -threads $(THREADS) -exit \
	  scripts/handoff_sta.tcl,sta_$(1)_$(call handoff_mode,$(2)),$$@)
	@if grep -E '^(Warning|Error)' $(HANDOFF_LOGS)/sta_$(1)_$(call handoff_mode,$(2)).log; then \
	  rm -f $$@; exit 1; fi
endef
$(foreach corner,$(HANDOFF_CORNERS),$(foreach sdc,$(HANDOFF_SDC),\
  $(eval $(call handoff_read,$(corner),$(sdc)))))

handoff-sta: $(HANDOFF_STA_REPORTS)
	@cat $^
