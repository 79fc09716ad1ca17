# Scan shift simulation of both levels, and the four-state reset check

SCAN_DIR := $(BUILD)/scan2
STAGE ?= cts
SCAN_SEED ?= 1
SCAN_DEF_placed := placed.def
SCAN_DEF_cts := cts.def
SCAN_DEF_final := final.def

# layout of each level at STAGE; a functional ECO of the top names its own final DEF
rbp_port_SCAN_DEF = $(BUILD)/rbp_port/$(SCAN_DEF_$(STAGE))
rbp_top_SCAN_DEF = $(BUILD)/rbp_top/$(SCAN_DEF_$(STAGE))

SCAN_CELL_MODELS := $(addprefix $(KIT)/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v \
  OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SCAN_MACRO_MODELS := $(foreach macro,$(rbp_port_MACROS) $(rbp_top_MACROS),sim/macros/$(macro).sv)
SCAN_BENCH := tb/scan/scan_shift_check.sv

rbp_port_SCAN_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(rbp_port_MACRO_LEF)
rbp_top_SCAN_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(rbp_top_MACRO_LEF) $(BUILD)/rbp_port/views/rbp_port.lef
rbp_port_SCAN_TRACE = --chains 2 --ignored-in-shift 'rx_flit_valid' 'rx_flit_data*'
rbp_top_SCAN_TRACE = --chains 12 --ignored-in-shift 'rx*_flit_valid' 'rx*_flit_data*' \
  --partition $(SCAN_DIR)/$(STAGE)/rbp_port/chains.json

scan_stage_check = case '$(STAGE)' in cts|final) ;; *) echo "STAGE must be cts or final, not $(STAGE): the chains are stitched after the clock tree"; false;; esac

# Verilog netlist of level $(1) from its layout at STAGE into folder $(2)
define scan_netlist
	@$(scan_stage_check)
	@for input in $($(1)_SCAN_DEF) $($(1)_SCAN_LEFS); do \
	  test -f $$input || { echo "scan: missing input $$input"; exit 1; }; \
	done
	mkdir -p $(2)
	NETLIST_DEF=$($(1)_SCAN_DEF) NETLIST_LEFS="$($(1)_SCAN_LEFS)" NETLIST_FILE=$(2)/netlist.v \
	  $(LAYOUT) -exit -no_init tb/scan/write_netlist.tcl > $(2)/netlist.log 2>&1 || { tail -5 $(2)/netlist.log; false; }
	test -s $(2)/netlist.v
endef

# chain trace of the netlist in folder $(2), with extra options $(3)
define scan_trace
	$(PYTHON) tb/scan/scan_chains.py $(2)/netlist.v --lef $($(1)_SCAN_LEFS) $($(1)_SCAN_TRACE) \
	  --json $(2)/chains.json --include $(2)/scan_chains.svh --wrappers $(2)/threshold_cells.v $(3) | tee $(2)/trace.log
endef

# file list of the simulation in folder $(1), with netlists $(2) and testbench $(3)
# The testbench goes first, so that it keeps the default time unit rather than the one the cell models set.
scan_files = printf '%s\n' +incdir+$(1) $(SCAN_BENCH) $(3) $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) \
  $(1)/threshold_cells.v $(2) > $(1)/files.f

# A run passes when the simulator exits 0 and its last SCAN line is SCAN PASS.
define scan_run
	$(call gate_level_run,$(1)/files.f,$(2),$(SCAN_SEED)) > $(1)/simulation.log 2>&1 \
	  || { grep -m5 -e ERROR -e error $(1)/simulation.log; echo "scan: simulation of $(2) failed"; false; }
	@grep -e '^chain' -e '^ERROR' $(1)/simulation.log
	@test "$$(grep '^SCAN ' $(1)/simulation.log | tail -1)" = "SCAN PASS" \
	  || { echo "scan: $(2) gave no SCAN PASS"; false; }
endef

SCAN_PORT_DIR = $(SCAN_DIR)/$(STAGE)/rbp_port
SCAN_TOP_DIR = $(SCAN_DIR)/$(STAGE)/rbp_top

.PHONY: scan-trace-port scan-sim-port scan-sim-top scan-sim-bad
scan-trace-port:
	$(call scan_netlist,rbp_port,$(SCAN_PORT_DIR))
	$(call scan_trace,rbp_port,$(SCAN_PORT_DIR))

scan-sim-port: scan-trace-port
	$(call scan_files,$(SCAN_PORT_DIR),$(SCAN_PORT_DIR)/netlist.v,tb/scan/tb_scan_port.sv)
	$(call scan_run,$(SCAN_PORT_DIR),tb_scan_port)

# chains of the top with those of the partition inside, without a simulation
.PHONY: scan-trace-top
scan-trace-top: scan-trace-port
	$(call scan_netlist,rbp_top,$(SCAN_TOP_DIR))
	$(call scan_trace,rbp_top,$(SCAN_TOP_DIR))

# The top runs with four copies of the partition's netlist from the same stage.
scan-sim-top: scan-trace-port
	$(call scan_netlist,rbp_top,$(SCAN_TOP_DIR))
	$(call scan_trace,rbp_top,$(SCAN_TOP_DIR))
	$(call scan_files,$(SCAN_TOP_DIR),$(SCAN_PORT_DIR)/netlist.v $(SCAN_TOP_DIR)/netlist.v,tb/scan/tb_scan_top.sv)
	$(call scan_run,$(SCAN_TOP_DIR),tb_scan_top)

# The same testbenches in Verilator, which the sign-off runs use. It has two states, so there only the load
# compare counts and the unload cannot show an unknown bit.
SCAN_VERILATOR_JOBS := 2

define scan_verilator
	rm -rf $(1)/verilator
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --top-module $(2) --Mdir $(1)/verilator -o simulation \
	  -j $(SCAN_VERILATOR_JOBS) -f $(1)/files.f > $(1)/verilator_build.log 2>&1 \
	  || { grep -m8 -E '%Error|error:|Killed|No space left' $(1)/verilator_build.log; false; }
	$(1)/verilator/simulation +verilator+seed+$(SCAN_SEED) +verilator+rand+reset+2 > $(1)/verilator.log 2>&1 \
	  || { grep -m5 -e ERROR -e '%Error' $(1)/verilator.log; echo "scan: $(2) failed in Verilator"; false; }
	@grep -e '^chain' -e '^ERROR' $(1)/verilator.log
	@test "$$(grep '^SCAN ' $(1)/verilator.log | tail -1)" = "SCAN PASS" || { echo "scan: $(2) gave no SCAN PASS"; false; }
endef

.PHONY: scan-sim-port-verilator scan-sim-top-verilator
scan-sim-port-verilator: scan-sim-port
	$(call scan_verilator,$(SCAN_PORT_DIR),tb_scan_port)

scan-sim-top-verilator: scan-sim-top
	$(call scan_verilator,$(SCAN_TOP_DIR),tb_scan_top)

# A run of the partition's testbench in folder $(1) that must end in SCAN FAIL with a line matching $(2),
# not in a crash or a pass
define scan_expect_failure
	$(call gate_level_run,$(1)/files.f,tb_scan_port,$(SCAN_SEED)) > $(1)/simulation.log 2>&1 \
	  && { echo "scan: the bad case in $(1) passed"; false; } || true
	@grep -m3 -e '^ERROR' -e '^SCAN' $(1)/simulation.log
	@test "$$(grep '^SCAN ' $(1)/simulation.log | tail -1 | cut -d: -f1)" = "SCAN FAIL" \
	  || { echo "scan: the bad case in $(1) did not reach its verdict"; false; }
	@grep -q -e '$(2)' $(1)/simulation.log || { echo "scan: the bad case in $(1) failed for another reason"; false; }
endef

# Bad cases on the partition, each of which must fail for its own reason: one chain link moved past a flop,
# which the trace must report and the simulation against the good trace must see, and the unload run
# without its mask of macro-fed positions, which must find the unknown bits the macros give. The register
# files' read clocks are gated, and idle in shift, so the bad copy holds those gates open (test enable high).
SCAN_BAD_DIR = $(SCAN_DIR)/$(STAGE)/bad
SCAN_BAD_CHAIN := 1
SCAN_BAD_POSITION := 100
# A pattern may leave every register behind the register files disabled in the capture cycle, and then no
# unknown bit reaches the unload (pattern 1 on the 1.25 GHz layout), so the mask's bad case runs four patterns
# and must fail with one.
SCAN_BAD_MASK_SEEDS := 1 2 3 4

scan-sim-bad: scan-trace-port
	mkdir -p $(SCAN_BAD_DIR)/link $(SCAN_BAD_DIR)/mask
	$(PYTHON) tb/scan/scan_chains.py $(SCAN_PORT_DIR)/netlist.v --lef $(rbp_port_SCAN_LEFS) $(rbp_port_SCAN_TRACE) \
	  --json $(SCAN_BAD_DIR)/link/good.json --break-link $(SCAN_BAD_CHAIN) $(SCAN_BAD_POSITION) $(SCAN_BAD_DIR)/link/netlist.v
	$(call scan_trace,rbp_port,$(SCAN_BAD_DIR)/link) > /dev/null && { echo "scan: the trace passed a broken chain"; false; } || true
	grep 'FAIL: chain $(SCAN_BAD_CHAIN) forks' $(SCAN_BAD_DIR)/link/trace.log
	cp $(SCAN_PORT_DIR)/scan_chains.svh $(SCAN_PORT_DIR)/threshold_cells.v $(SCAN_BAD_DIR)/link/
	$(call scan_files,$(SCAN_BAD_DIR)/link,$(SCAN_BAD_DIR)/link/netlist.v,tb/scan/tb_scan_port.sv)
	$(call scan_expect_failure,$(SCAN_BAD_DIR)/link,^ERROR chain $(SCAN_BAD_CHAIN) load)
	sed -E 's/^( *)TIELOx1_ASAP7_75t_([A-Z]+) (.u_buffer[.]u_(low|high)[.]u_read_clock_gate[.]u_cell_[0-9]+ +)[(][.]L[(]/\1TIEHIx1_ASAP7_75t_\2 \3(.H(/' \
	  $(SCAN_PORT_DIR)/netlist.v > $(SCAN_BAD_DIR)/mask/netlist.v
	test "$$(grep -c 'TIEHIx1_ASAP7_75t_[A-Z]* .u_buffer[.]u_[a-z]*[.]u_read_clock_gate' $(SCAN_BAD_DIR)/mask/netlist.v)" = 2 \
	  || { echo "scan: the bad case did not open both register files' read clocks"; false; }
	$(call scan_trace,rbp_port,$(SCAN_BAD_DIR)/mask,--no-macro-mask) > /dev/null
	$(call scan_files,$(SCAN_BAD_DIR)/mask,$(SCAN_BAD_DIR)/mask/netlist.v,tb/scan/tb_scan_port.sv)
	failed=0; \
	for seed in $(SCAN_BAD_MASK_SEEDS); do \
	  $(call gate_level_run,$(SCAN_BAD_DIR)/mask/files.f,tb_scan_port,$$seed) > $(SCAN_BAD_DIR)/mask/simulation_$$seed.log 2>&1 || true; \
	  verdict=$$(grep '^SCAN ' $(SCAN_BAD_DIR)/mask/simulation_$$seed.log | tail -1 | cut -d: -f1); \
	  echo "scan: mask bad case, pattern $$seed: $${verdict:-no verdict}"; \
	  case "$$verdict" in \
	    "SCAN FAIL") grep -q '^ERROR chain [0-9]* unload' $(SCAN_BAD_DIR)/mask/simulation_$$seed.log && failed=1 ;; \
	    "SCAN PASS") ;; \
	    *) echo "scan: the mask bad case crashed with pattern $$seed"; exit 1 ;; \
	  esac; \
	done; \
	test $$failed = 1 || { echo "scan: the mask bad case passed with every pattern"; false; }
	@echo "scan: both bad cases failed as they must"


# Four-state reset check of the top: every control output known at every edge after reset, from an
# all-unknown start, with the data inputs beside a low valid at zero and then unknown.
XCHECK_DIR := $(SCAN_DIR)/xcheck
XCHECK_SEED ?= 1
XCHECK_RTL := rtl/rbp_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
XCHECK_MODELS := $(sort $(wildcard sim/macros/*.sv) $(wildcard sim/cells/*.sv))

# A run passes when the simulator exits 0 and its last XCHECK line is XCHECK PASS.
define xcheck_verdict
	@grep -e '^ERROR [ 0-9]*:' -e '^ERROR: .* edges' -e 'checks from' -e '^XCHECK' $(1) | sed -n '1,2p;11,$$p'
	@test "$$(grep '^XCHECK ' $(1) | tail -1)" = "XCHECK PASS" || { echo "xcheck: $(1) gave no XCHECK PASS"; false; }
endef

.PHONY: xcheck xcheck-bad xcheck-synth
xcheck:
	mkdir -p $(XCHECK_DIR)/rtl
	printf '%s\n' tb/xcheck/tb_xcheck.sv $(XCHECK_RTL) $(XCHECK_MODELS) > $(XCHECK_DIR)/rtl/files.f
	$(call four_state_check,$(XCHECK_DIR)/rtl/files.f,tb_xcheck,$(XCHECK_SEED),) > $(XCHECK_DIR)/rtl/idle.log 2>&1 || true
	$(call xcheck_verdict,$(XCHECK_DIR)/rtl/idle.log)
	$(call four_state_check,$(XCHECK_DIR)/rtl/files.f,tb_xcheck,$(XCHECK_SEED),+data_x) > $(XCHECK_DIR)/rtl/data_x.log 2>&1 || true
	$(call xcheck_verdict,$(XCHECK_DIR)/rtl/data_x.log)

# Bad case: the release buffer's valid register, which decides mesh_rel_ready, left unreset in a copy of the
# RTL. The run must fail on mesh_rel_ready being unknown.
XCHECK_BAD_FILE := rtl/top/free_space.sv

xcheck-bad:
	mkdir -p $(XCHECK_DIR)/bad
	sed "s/^      entry_valid <= '0;$$/      entry_valid <= entry_valid;/" $(XCHECK_BAD_FILE) > $(XCHECK_DIR)/bad/free_space.sv
	! cmp -s $(XCHECK_BAD_FILE) $(XCHECK_DIR)/bad/free_space.sv || { echo "xcheck: the bad case changed nothing"; false; }
	printf '%s\n' tb/xcheck/tb_xcheck.sv $(filter-out $(XCHECK_BAD_FILE),$(XCHECK_RTL)) $(XCHECK_DIR)/bad/free_space.sv \
	  $(XCHECK_MODELS) > $(XCHECK_DIR)/bad/files.f
	$(call four_state_check,$(XCHECK_DIR)/bad/files.f,tb_xcheck,$(XCHECK_SEED),) > $(XCHECK_DIR)/bad/idle.log 2>&1 \
	  && { echo "xcheck: the bad case passed"; false; } || true
	@grep -e '^ERROR [ 0-9]*:' -e '^ERROR: .* edges' -e '^XCHECK' $(XCHECK_DIR)/bad/idle.log | sed -n '1,2p;11,$$p'
	@grep -q '^XCHECK FAIL' $(XCHECK_DIR)/bad/idle.log || { echo "xcheck: the bad case did not reach its verdict"; false; }
	@grep -q '^ERROR .*mesh_rel_ready is x' $(XCHECK_DIR)/bad/idle.log \
	  || { echo "xcheck: the bad case failed for another reason"; false; }
	@echo "xcheck: the unreset register was found"

# The same check on the synthesized top with four copies of the synthesized partition, untimed, with the
# kit's cell models.
XCHECK_SYNTH_NETLISTS := $(BUILD)/rbp_port/synth.v $(BUILD)/rbp_top/synth.v
XCHECK_SYNTH_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(rbp_port_MACRO_LEF) $(rbp_top_MACRO_LEF) $(BUILD)/rbp_port/views/rbp_port.lef

xcheck-synth:
	@for input in $(XCHECK_SYNTH_NETLISTS) $(XCHECK_SYNTH_LEFS); do \
	  test -f $$input || { echo "xcheck: missing input $$input"; exit 1; }; \
	done
	mkdir -p $(XCHECK_DIR)/synth
	$(PYTHON) tb/scan/scan_chains.py $(XCHECK_SYNTH_NETLISTS) --lef $(XCHECK_SYNTH_LEFS) --wrappers-only \
	  --wrappers $(XCHECK_DIR)/synth/threshold_cells.v
	printf '%s\n' tb/xcheck/tb_xcheck.sv $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(XCHECK_DIR)/synth/threshold_cells.v \
	  $(XCHECK_SYNTH_NETLISTS) > $(XCHECK_DIR)/synth/files.f
	$(call gate_level_run,$(XCHECK_DIR)/synth/files.f,tb_xcheck,$(XCHECK_SEED)) > $(XCHECK_DIR)/synth/idle.log 2>&1 || true
	$(call xcheck_verdict,$(XCHECK_DIR)/synth/idle.log)

# The same check on the finished netlists of both levels. The inputs can come from another build folder
# (XCHECK_FINAL_BUILD), which is only read. Tap, filler and decap cells have no model, so any left in a
# netlist are dropped from a copy of it.
XCHECK_FINAL_BUILD ?= $(BUILD)
XCHECK_FINAL_PORT_NETLIST = $(XCHECK_FINAL_BUILD)/rbp_port/orfs/results/asap7/rbp_port/base/6_final.v
XCHECK_FINAL_TOP_NETLIST = $(XCHECK_FINAL_BUILD)/rbp_top/orfs/results/asap7/rbp_top/base/6_final.v
XCHECK_FINAL_NETLISTS = $(XCHECK_FINAL_PORT_NETLIST) $(XCHECK_FINAL_TOP_NETLIST)
XCHECK_FINAL_LEFS = $(TECH_LEF) $(STDCELL_LEF) $(rbp_port_MACRO_LEF) $(rbp_top_MACRO_LEF) \
  $(XCHECK_FINAL_BUILD)/rbp_port/views/rbp_port.lef
XCHECK_FINAL_DIR = $(XCHECK_DIR)/final

.PHONY: xcheck-final
xcheck-final:
	@for input in $(XCHECK_FINAL_NETLISTS) $(XCHECK_FINAL_LEFS); do \
	  test -f $$input || { echo "xcheck: missing input $$input"; exit 1; }; \
	done
	mkdir -p $(XCHECK_FINAL_DIR)
	perl -0pe 's/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);\n//gms' \
	  $(XCHECK_FINAL_PORT_NETLIST) > $(XCHECK_FINAL_DIR)/rbp_port.v
	perl -0pe 's/^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);\n//gms' \
	  $(XCHECK_FINAL_TOP_NETLIST) > $(XCHECK_FINAL_DIR)/rbp_top.v
	$(PYTHON) tb/scan/scan_chains.py $(XCHECK_FINAL_DIR)/rbp_port.v $(XCHECK_FINAL_DIR)/rbp_top.v \
	  --lef $(XCHECK_FINAL_LEFS) --wrappers-only --wrappers $(XCHECK_FINAL_DIR)/threshold_cells.v
	printf '%s\n' tb/xcheck/tb_xcheck.sv $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(XCHECK_FINAL_DIR)/threshold_cells.v \
	  $(XCHECK_FINAL_DIR)/rbp_port.v $(XCHECK_FINAL_DIR)/rbp_top.v > $(XCHECK_FINAL_DIR)/files.f
	$(call gate_level_run,$(XCHECK_FINAL_DIR)/files.f,tb_xcheck,$(XCHECK_SEED)) > $(XCHECK_FINAL_DIR)/idle.log 2>&1 || true
	$(call xcheck_verdict,$(XCHECK_FINAL_DIR)/idle.log)
