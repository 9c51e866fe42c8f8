GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD ?= openroad
THREADS ?= 8

# every tool above is installed
.PHONY: tools-present
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) $(OPENROAD); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# synthesis: tools/synthesis.tcl reads its inputs from the environment
# $(call synthesize,LOG)
synthesize = $(GATESYN) tools/synthesis.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# one layout stage
# $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Constraints that match nothing and endpoints that nothing times only warn in the layout
# tool, so its log is searched for them.
# $(call check_layout_log,LOG)
check_layout_log = ! grep -E 'STA-0(36[0-9]|471)|^Warning: There (is|are) [0-9]+' $(1) || { echo "$(1): constraints match nothing or leave paths untimed"; exit 1; }

# open tools for what the four above don't do
# $(call run_openroad,SCRIPT,LOG)
run_openroad = $(OPENROAD) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
# $(call draw_layout,SCRIPT,LOG)
draw_layout = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# equivalence of a netlist with its RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs one level down. Scan ports are taken off both sides.
# $(call prove_equivalence,FOLDER,TOP,NETLIST,STAGES,RTL,LIBERTY,CLOCKS,LOG)
tools_comma := ,
yaml_list = $(subst ' ','$(tools_comma) ',$(foreach item,$(1),'$(item)'))
define prove_equivalence
@rm -rf $(1) && mkdir -p $(1)/in
@$(GATESYN) ref --top $(2) --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(5) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
@python3 tools/strip_port.py scan_out $(3) > $(1)/in/net.v
@cp -r $(4) $(1)/in/stages
@sed -e 's|@TOP@|$(2)|g' -e "s|@LIBERTY@|$(call yaml_list,$(foreach lib,$(6),$(realpath $(lib))))|g" -e "s|@CLOCKS@|$(call yaml_list,$(7))|g" -e 's|@THREADS@|$(THREADS)|g' \
    tools/equivalence.yaml.in > $(1)/job.yaml
@cd "$$(realpath $(1))" && /usr/bin/time -f 'eqcheck wall %e s, peak %M KB' $(EQCHECK) --config job.yaml > $(8) 2>&1; status=$$?; tail -5 $(8); exit $$status
endef

# four-state simulation of a file list; exits 1 on an error of the testbench
# $(call simulate_four_state,FILE_LIST,TOP,LOG)
simulate_four_state = $(POPPY) sim -f $(1) --top $(2) --seed 1 > $(3) 2>&1
