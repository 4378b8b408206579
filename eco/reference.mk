# Equivalence reference of release 2.1: the 2.0 synthesized netlist in which only the
# registers that the patch changes take their cones from the patched copy's synthesis

ECO_REF_DIR := build/smr/eco_ref
ECO_REF_NETLIST := $(ECO_REF_DIR)/smr.v

$(ECO_REF_NETLIST): $(SYNTH_NETLIST) $(ECO_NETLIST) eco/reference_netlist.py
	mkdir -p $(@D)
	python3 eco/reference_netlist.py --base $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
	  --liberty $(SYNTH_LIBS) $(MACRO_LIBS) --out $@.tmp --report $(ECO_REF_DIR)/reference.txt
	mv $@.tmp $@

# The patched synthesis runs in a make of its own, so this one follows it
.PHONY: eco-reference
eco-reference: eco-synth
	$(MAKE) $(ECO_REF_NETLIST)

# The reference and the ECO netlist proved against the patched RTL, each also on a bad copy
.PHONY: eco-equiv
eco-equiv: eco-reference
	bash tools/eco21_equiv.sh build build/smr/eqcheck/eco21
