# METAL REVISION 0x02, EQUIVALENCE CASE
.PHONY: eco-equivalence-case
# The changed netlist against release 1.3's RTL, in a build folder of its own: the check must fail
eco-equivalence-case: SHELL := /bin/bash
eco-equivalence-case:
	@mkdir -p $(ECO_DIR)/cases
	@if $(MAKE) --no-print-directory BUILD=$(ECO_DIR)/cases/base equivalence-cfg_top NETLIST=$(abspath $(ECO_FLOW))/final.v \
	    > $(ECO_DIR)/cases/equivalence.log 2>&1; then \
	  echo "eco-equivalence-case: the changed netlist passed against release 1.3's RTL"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT' $(ECO_DIR)/cases/equivalence.log \
	  || { tail -20 $(ECO_DIR)/cases/equivalence.log; echo "eco-equivalence-case: failed for another reason"; exit 1; }
	@echo "eco-equivalence-case: the changed netlist differs from release 1.3's RTL, as it must"
