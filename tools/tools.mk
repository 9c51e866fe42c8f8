GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD ?= openroad
VERILATOR ?= verilator
YOSYS ?= yosys
KLAYOUT ?= klayout
THREADS ?= 8

# The tools that come with the machine
# Debian's Yosys has no read_slang, which sign-off reads the RTL with, and Debian's Verilator
# (5.032) fails to build the top's testbench, so neither can stand in for the machine's.
MACHINE_TOOLS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) $(OPENROAD) $(VERILATOR) $(YOSYS)
VERILATOR_MINIMUM = 5.046
.PHONY: tools-present
tools-present:
	@for tool in $(MACHINE_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool, which comes with the machine and no package installs (tools/README.rst)"; exit 1; }; done
	@$(YOSYS) -Q -T -p 'help read_slang' 2>&1 | grep -q '^ *read_slang \[' \
	    || { echo "$(YOSYS) has no read_slang: the machine's Yosys is needed (tools/README.rst)"; exit 1; }
	@version=$$($(VERILATOR) --version | cut -d ' ' -f 2); printf '%s\n' $(VERILATOR_MINIMUM) $$version | sort -V -C \
	    || { echo "Verilator $$version is older than $(VERILATOR_MINIMUM): the machine's Verilator is needed (tools/README.rst)"; exit 1; }

# Debian packages of the open tools that are missing, one a line
TOOL_PACKAGES = $(KLAYOUT):klayout /usr/bin/time:time
.PHONY: tool-packages
tool-packages:
	@for pair in $(TOOL_PACKAGES); do command -v $${pair%%:*} > /dev/null || echo $${pair#*:}; done

# synthesis: tools/synthesis.tcl reads its inputs from the environment
# $(call synthesize,LOG)
synthesize = $(GATESYN) tools/synthesis.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# one layout stage
# $(call run_layout,SCRIPT,LOG)
run_layout = $(call layout_command,$(1)) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
# The bare commands are for runs whose exit status the caller judges.
# $(call layout_command,SCRIPT)
layout_command = $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1)

# repair options of the ECO stage
# The ECO's repairs move no cell that they leave unchanged, and hold repair pads only the ends
# that miss the margin. By default it also pads those that meet it narrowly: on one routed top
# where 528 ends missed, that took 3,359 buffers, against 528 with the option.
ECO_SETUP_OPTIONS = -skip_cell_moves -skip_placing_again
ECO_HOLD_OPTIONS = -skip_cell_moves -skip_placing_again -hold_missed_only

# hold repair in the clock and route stages of release 1.2's top
# By default hold repair also pads ends that already meet the hold margin, for coupling and
# variation that sign-off does not count: on release 1.2's global routes that took 2,035
# buffers at 1,176 ends that met the 15 ps margin. The option pads only the ends that miss it,
# as in the ECO stage.
HOLD_REPAIR_OPTIONS = -hold_missed_only

# Constraints that match nothing and endpoints that nothing times only warn in the layout
# tool, so its log is searched for them.
# $(call check_layout_log,LOG)
check_layout_log = ! grep -E 'STA-0(36[0-9]|471)|^Warning: There (is|are) [0-9]+' $(1) || { echo "$(1): constraints match nothing or leave paths untimed"; exit 1; }

# open tools for what the four above don't do
# $(call run_openroad,SCRIPT,LOG)
run_openroad = $(call openroad_command,$(1)) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
# $(call openroad_command,SCRIPT)
openroad_command = $(OPENROAD) -no_splash -exit $(1)
# $(call draw_layout,SCRIPT,LOG)
draw_layout = QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# GDS merge script; it takes its inputs from the environment
# $(call merge_gds,SCRIPT,LOG)
merge_gds = $(KLAYOUT) -zz -r $(1) > $(2) 2>&1 || { tail $(2); exit 1; }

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

# simulation models of the cells, written from their Liberty files
# $(call liberty_models,OUTPUT,LIBERTY_FILES,LOG)
liberty_models = TMPDIR=/tmp $(YOSYS) -q -l $(3) \
    -p '$(foreach lib,$(2),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(1)'

# two-state simulation of a netlist bench
# The bench is compiled once into FOLDER. Every register starts at random, from a fixed seed.
# $(call build_simulation,FOLDER,TOP,FILES,DEFINES,PARAMETERS,LOG)
build_simulation = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --timescale 1ns/1ps \
    --build-jobs $(THREADS) -CFLAGS -O1 --top-module $(2) -Mdir $(1)/obj $(addprefix -G,$(5)) $(addprefix +define+,$(4)) \
    $(3) > $(6) 2>&1 || { grep -m 20 '%Error' $(6); exit 1; }
# $(call run_simulation,FOLDER,TOP,ARGUMENTS)
run_simulation = $(1)/obj/V$(2) +verilator+rand+reset+2 +verilator+seed+1 $(3)
