ifndef TOOLS_MK
TOOLS_MK := 1

# the router runs the layout flow
export OPENROAD_EXE := /usr/local/bin/laypnr

# $(call synthesize,TOP,FOLDER,SDC,SOURCES)
define synthesize
gatesyn --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(3) $(4) 2> $(2)/synth.log || { tail -20 $(2)/synth.log; exit 1; }
grep -E 'FLOW-04[0-2]|SEQ-011|PROOF-001' $(2)/synth.log
endef

# $(call prove_equal,TOP,NETLIST,FOLDER,HINTS,SOURCES)
define prove_equal
tools/eqcheck/prove.sh $(1) $(2) $(3) "$(4)" $(5)
endef

# register by register between two netlists of the flow: $(call prove_pair,TOP,GOLDEN,CANDIDATE,FOLDER)
define prove_pair
tools/eqcheck/pair.sh $(1) $(2) $(3) $(4)
endef

# a gate-level netlist from X, the cells' timing left out: $(call simulate_netlist,FILELIST,TOP,LOG)
define simulate_netlist
poppy sim -nospecify -f $(1) --top $(2) --threads 4 --seed 1 > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# a gate-level netlist from X on THREADS threads for at most SECONDS, the plusargs in the file list, its exit
# status passed on: $(call simulate_gates,FILELIST,TOP,LOG,THREADS,SECONDS)
define simulate_gates
timeout $(5) poppy sim -nospecify -f $(1) --top $(2) --threads $(4) --build-threads $(4) --seed 1 > $(3) 2>&1
endef

# the same with the maximum delays of an SDF file on the instance SCOPE, timing checks reported only:
# $(call simulate_gates_timed,FILELIST,TOP,LOG,THREADS,SECONDS,SCOPE,SDF)
define simulate_gates_timed
timeout $(5) poppy sim -sdf max:$(6)=$(7) -f $(1) --top $(2) --threads $(4) --build-threads $(4) --seed 1 > $(3) 2>&1
endef

# an RTL testbench with plusargs, one thread, its exit status passed on:
# $(call simulate_rtl,FILELIST,TOP,LOG,PLUSARGS)
define simulate_rtl
timeout 900 poppy sim -nospecify -f $(1) --top $(2) --threads 1 --build-threads 1 --seed 1 $(4) > $(3) 2>&1
endef

# the line by which the simulator reports an error or a failed assertion, with the scope on the next line
SIMULATOR_ERROR := ^ERROR:

# the power model of a bench, a C++ harness around the netlist, as FOLDER/Vbench:
# $(call verilate_power,TOP,RESET,SOURCES,HARNESS,FOLDER,JOBS)
# Gate optimization stays off, because with it the trace of the design stopped Verilator with an internal
# error. Without it a random start can miss the first reset edge of the flops, so every run starts from zeros
# (POWER_SIM_START). The kit's pad models have inout pins, which are taken for drivers of the bench's variables
# (ASSIGNIN).
define verilate_power
rm -rf $(5)/obj
poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore -fno-gate --x-initial unique \
  --x-assign unique -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -Wno-ASSIGNIN -Wno-SPECIFYIGN --top-module $(1) --prefix Vbench -CFLAGS -DBENCH_RESET=$(1)__DOT__$(2) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -j $(6) --threads 1 -Mdir $(5)/obj $(abspath $(3) $(4)) \
  > $(5)/build.log 2>&1 || { grep -m 20 '%Error' $(5)/build.log || tail -20 $(5)/build.log; exit 1; }
cp $(5)/obj/Vbench $(5)/Vbench
rm -rf $(5)/obj
endef

# seed and start of every run of that model
POWER_SIM_START := +verilator+seed+1 +verilator+rand+reset+0

EQUIVALENCE_DIR = build/eqcheck

.PHONY: eqcheck
eqcheck: equivalence

endif
