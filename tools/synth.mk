# Synthesis of smr

SYNTH_TOP ?= smr
SYNTH_DIR ?= build/$(SYNTH_TOP)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

# Framer look-ahead. At 16, the largest allowed, the design still has well under
# the planned cell count, so it stays there.
WINDOW ?= 16

# Sources in the order of design.json, else the package ahead of the other RTL
ifneq ($(wildcard design.json),)
SYNTH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
SYNTH_FILES ?= rtl/smr_pkg.sv $(filter-out rtl/smr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SYNTH_SDC ?= constraints/smr_func.sdc

# Slow corner Liberty in the threshold flavours that synthesis may mix
SYNTH_VTS ?= LVT RVT SLVT
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(ASAP7_LIB_DIR)/$(macro).lib)

# A change of WINDOW alone also starts a new synthesis.
$(SYNTH_DIR)/window.$(WINDOW):
	@mkdir -p $(@D)
	@rm -f $(SYNTH_DIR)/window.*
	@touch $@

$(SYNTH_NETLIST): $(SYNTH_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(SYNTH_DIR)/window.$(WINDOW)
	gatesyn tools/synth.tcl top $(SYNTH_TOP) out $(SYNTH_DIR) window $(WINDOW) vts "$(SYNTH_VTS)" \
	  sdc $(SYNTH_SDC) files "$(SYNTH_FILES)" > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040\|SDC-00' $(SYNTH_DIR)/synth.log || true
	cat $(SYNTH_DIR)/counts.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)
