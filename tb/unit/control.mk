# Unit benches and lint of the register port, TAP, test clocks, fill drops, ray
# stepper and AXI read master, run from the project root:
#   make -f tb/unit/control.mk unit-control
#
# These units instantiate kit cells. Verilator reads the platform's own cell
# models where they lie, as library files, for example
#   verilator --binary --timing ... \
#     -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
#     -v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
# and Yosys reads the same cells from the kit's Liberty as black boxes. The
# kit's inverter model has no delay, so the test clock bench takes
# tb/unit/INVx1_ASAP7_75t_R.sv in its place to see the taps in order.

FLOW_HOME       ?= /opt/orfs/flow
CONTROL_BUILD   ?= build/unit/control
CONTROL_THREADS ?= 2
CONTROL_SEEDS   ?= 1 2 3
CONTROL_WIRE_FF ?= 0.17
CONTROL_STDCELL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CONTROL_NLDM    ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

control_seq_model    := $(CONTROL_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v
control_simple_model := $(CONTROL_STDCELL)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
control_invbuf_model := $(CONTROL_STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
control_seq_lib      := $(CONTROL_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
control_invbuf_lib   := $(CONTROL_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
control_simple_lib   := $(CONTROL_NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz

control_regs_rtl   := rtl/common/eac_sync.sv rtl/common/eac_clock_gate.sv rtl/top/eac_regs.sv
control_tap_rtl    := rtl/top/eac_tap.sv
control_clocks_rtl := rtl/common/eac_clock_mux.sv rtl/common/eac_delay_line.sv \
                      rtl/common/eac_lockup_latch.sv rtl/top/eac_test_clocks.sv
control_fill_rtl   := rtl/top/eac_fill_head.sv rtl/top/eac_fill_drops.sv
control_step_rtl   := rtl/top/eac_ray_stepper.sv
control_axi_rtl    := rtl/top/eac_axi_read.sv
control_rtl        := $(control_regs_rtl) $(control_tap_rtl) $(control_clocks_rtl) $(control_fill_rtl) \
                      $(control_step_rtl) $(control_axi_rtl)
control_models     := -v $(control_seq_model) -v $(control_simple_model) -v $(control_invbuf_model)
control_bench_pkg  := tb/unit/eac_unit_pkg.sv

# Verilator warns of the kit models' specify blocks while parsing, before
# control.vlt can waive them
control_verilator := verilator --timescale 1ns/1ps -Wno-SPECIFYIGN tb/unit/control.vlt

# A run passes only if the bench exits cleanly and closes with no failure
control_run = $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  test $$status -eq 0 && grep -Eq '^[a-z_-]+: [0-9]+ passed, 0 failed$$' $(2)

CONTROL_UNITS := eac_regs eac_tap eac_test_clocks eac_lockup_latch eac_clock_mux eac_delay_line eac_fill_drops \
                 eac_ray_stepper eac_axi_read

.PHONY: unit-control lint-control unit-eac_regs unit-eac_tap unit-eac_test_clocks delay-line-check unit-fill-drops \
        unit-ray-stepper unit-axi-read $(addprefix lint-,$(CONTROL_UNITS))

unit-control: lint-control unit-eac_regs unit-eac_tap unit-eac_test_clocks delay-line-check unit-fill-drops \
              unit-ray-stepper unit-axi-read

lint-control: $(addprefix lint-,$(CONTROL_UNITS))

# Verilator -Wall, then elaboration in Yosys with the kit cells as black boxes
$(addprefix lint-,$(CONTROL_UNITS)): lint-%:
	$(control_verilator) --lint-only -Wall --top-module $* $(control_rtl) $(control_models)
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(control_seq_lib) $(control_invbuf_lib) $(control_simple_lib); \
	  read_slang $(control_rtl) --top $*; \
	  hierarchy -check -top $*; proc; check -assert"

# Benches
$(CONTROL_BUILD)/eac_regs_tb/bench: tb/unit/eac_regs_tb.sv $(control_bench_pkg) $(control_regs_rtl) tb/unit/control.vlt
	mkdir -p $(@D)
	$(control_verilator) --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  -j $(CONTROL_THREADS) --top-module eac_regs_tb -Mdir $(@D) -o bench \
	  $(control_bench_pkg) tb/unit/eac_regs_tb.sv $(control_regs_rtl) -v $(control_seq_model)

$(CONTROL_BUILD)/eac_tap_tb/bench: tb/unit/eac_tap_tb.sv $(control_bench_pkg) $(control_tap_rtl) tb/unit/control.vlt
	mkdir -p $(@D)
	$(control_verilator) --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  -j $(CONTROL_THREADS) --top-module eac_tap_tb -Mdir $(@D) -o bench \
	  $(control_bench_pkg) tb/unit/eac_tap_tb.sv $(control_tap_rtl)

$(CONTROL_BUILD)/eac_test_clocks_tb/bench: tb/unit/eac_test_clocks_tb.sv tb/unit/INVx1_ASAP7_75t_R.sv \
                                           $(control_bench_pkg) \
                                           $(control_clocks_rtl) tb/unit/control.vlt
	mkdir -p $(@D)
	$(control_verilator) --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  -j $(CONTROL_THREADS) --top-module eac_test_clocks_tb -Mdir $(@D) -o bench \
	  $(control_bench_pkg) tb/unit/eac_test_clocks_tb.sv tb/unit/INVx1_ASAP7_75t_R.sv $(control_clocks_rtl) \
	  -v $(control_seq_model) -v $(control_simple_model)

$(CONTROL_BUILD)/eac_fill_drops_tb/bench: tb/unit/eac_fill_drops_tb.sv $(control_bench_pkg) \
                                          rtl/common/eac_clock_gate.sv $(control_fill_rtl) tb/unit/control.vlt
	mkdir -p $(@D)
	$(control_verilator) --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  -j $(CONTROL_THREADS) --top-module eac_fill_drops_tb -Mdir $(@D) -o bench \
	  $(control_bench_pkg) tb/unit/eac_fill_drops_tb.sv rtl/common/eac_clock_gate.sv $(control_fill_rtl) \
	  -v $(control_seq_model)

$(CONTROL_BUILD)/eac_ray_stepper_tb/bench: tb/unit/eac_ray_stepper_tb.sv $(control_bench_pkg) \
                                           rtl/common/eac_clock_gate.sv $(control_step_rtl) tb/unit/control.vlt
	mkdir -p $(@D)
	$(control_verilator) --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  -j $(CONTROL_THREADS) --top-module eac_ray_stepper_tb -Mdir $(@D) -o bench \
	  $(control_bench_pkg) tb/unit/eac_ray_stepper_tb.sv rtl/common/eac_clock_gate.sv $(control_step_rtl) \
	  -v $(control_seq_model)

$(CONTROL_BUILD)/eac_axi_read_tb/bench: tb/unit/eac_axi_read_tb.sv $(control_bench_pkg) \
                                        rtl/common/eac_clock_gate.sv $(control_axi_rtl) tb/unit/control.vlt
	mkdir -p $(@D)
	$(control_verilator) --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
	  -j $(CONTROL_THREADS) --top-module eac_axi_read_tb -Mdir $(@D) -o bench \
	  $(control_bench_pkg) tb/unit/eac_axi_read_tb.sv rtl/common/eac_clock_gate.sv $(control_axi_rtl) \
	  -v $(control_seq_model)

# Runs from random flop values, at each seed; the register bench also with a
# core clock ten times slower
unit-eac_regs: $(CONTROL_BUILD)/eac_regs_tb/bench
	@for seed in $(CONTROL_SEEDS); do for mode in "" +slow_core; do \
	  echo "eac_regs_tb seed $$seed $$mode"; \
	  $(call control_run,$< +verilator+rand+reset+2 +verilator+seed+$$seed $$mode,$(CONTROL_BUILD)/eac_regs_tb/run.log) || exit 1; \
	done; done

unit-eac_tap: $(CONTROL_BUILD)/eac_tap_tb/bench
	@for seed in $(CONTROL_SEEDS); do \
	  echo "eac_tap_tb seed $$seed"; \
	  $(call control_run,$< +verilator+rand+reset+2 +verilator+seed+$$seed,$(CONTROL_BUILD)/eac_tap_tb/run.log) || exit 1; \
	done

unit-eac_test_clocks: $(CONTROL_BUILD)/eac_test_clocks_tb/bench
	@for seed in $(CONTROL_SEEDS); do \
	  echo "eac_test_clocks_tb seed $$seed"; \
	  $(call control_run,$< +verilator+rand+reset+2 +verilator+seed+$$seed,$(CONTROL_BUILD)/eac_test_clocks_tb/run.log) || exit 1; \
	done

unit-fill-drops: $(CONTROL_BUILD)/eac_fill_drops_tb/bench
	@for seed in $(CONTROL_SEEDS); do \
	  echo "eac_fill_drops_tb seed $$seed"; \
	  $(call control_run,$< +verilator+rand+reset+2 +verilator+seed+$$seed,$(CONTROL_BUILD)/eac_fill_drops_tb/run.log) || exit 1; \
	done

unit-ray-stepper: $(CONTROL_BUILD)/eac_ray_stepper_tb/bench
	@for seed in $(CONTROL_SEEDS); do \
	  echo "eac_ray_stepper_tb seed $$seed"; \
	  $(call control_run,$< +verilator+rand+reset+2 +verilator+seed+$$seed,$(CONTROL_BUILD)/eac_ray_stepper_tb/run.log) || exit 1; \
	done

unit-axi-read: $(CONTROL_BUILD)/eac_axi_read_tb/bench
	@for seed in $(CONTROL_SEEDS); do \
	  echo "eac_axi_read_tb seed $$seed"; \
	  $(call control_run,$< +verilator+rand+reset+2 +verilator+seed+$$seed,$(CONTROL_BUILD)/eac_axi_read_tb/run.log) || exit 1; \
	done

# Delay line at SS: the test clocks mapped to kit cells, then timed with
# CONTROL_WIRE_FF of wire on every net
$(CONTROL_BUILD)/eac_test_clocks.v: $(control_clocks_rtl)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(control_invbuf_lib) $(control_simple_lib); \
	  read_slang $(control_clocks_rtl) --top eac_test_clocks; \
	  synth -top eac_test_clocks -flatten; \
	  abc -liberty $(control_simple_lib) -liberty $(control_invbuf_lib); \
	  opt_clean; write_verilog -noattr $@"

delay-line-check: $(CONTROL_BUILD)/eac_test_clocks.v
	@cd $(CONTROL_BUILD) && $(call control_run,CONTROL_NETLIST=eac_test_clocks.v CONTROL_NLDM=$(CONTROL_NLDM) \
	  CONTROL_WIRE_FF=$(CONTROL_WIRE_FF) sta -no_splash -exit $(CURDIR)/tb/unit/eac_test_clocks_sta.tcl,delay_line.log)
