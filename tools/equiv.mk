# Equivalence of a netlist of smr with the RTL, included after synth.mk

# The synthesized netlist by default. A netlist with scan chains takes
# EQ_NETLIST=FILE EQ_NAME=placed EQ_SCAN=1.

EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_SCAN ?= 0

# The checker refuses paths through links, so it runs in the real folder behind
# build, with its inputs one level below.
EQ_DIR = $(shell readlink -f build)/$(SYNTH_TOP)/eqcheck/$(EQ_NAME)

EQ_LIBS := $(SYNTH_LIBS) $(MACRO_LIBS)
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY := $(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))

# With scan, shift is held off and the chain outputs, which the RTL ties low, are
# left out of both designs.
ifeq ($(EQ_SCAN),1)
EQ_REF_OPTIONS := --remove-port scan_out
EQ_CONSTANTS := constants: {scan_en: 0}
else
EQ_REF_OPTIONS :=
EQ_CONSTANTS :=
endif

.PHONY: equiv
equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQ_LIBS)) -G WINDOW=$(WINDOW) $(EQ_REF_OPTIONS) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
ifeq ($(EQ_SCAN),1)
	perl -0pe 's/(module\s+$(SYNTH_TOP)\s*\()(.*?)(\);)/$$1 . join(",", grep { !\/^\s*scan_out\s*$$\/ } split(\/,\/, $$2)) . $$3/se; \
	  s/^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
else
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
endif
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@CONSTANTS@|$(EQ_CONSTANTS)|" tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' $(EQ_DIR)/run.log; exit $$status
