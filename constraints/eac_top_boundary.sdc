# eac_top derates, drivers, loads and port budgets, shared by every mode

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells -quiet {*/fakeram7_128x64 */fakeram_256x128}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Resets
# rst_n, m_axi_aresetn, reg_rst_n and trst_n are asserted asynchronously and
# released through synchronizers, so each only has to reach its synchronizer
# (or, in the test modes, its bypass) within one period of its domain.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n m_axi_aresetn}]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n m_axi_aresetn reg_rst_n trst_n}]

# Port budgets in the test modes: every port against the test clock. The
# JTAG pins count from the TAP's own registers on tck. Every other port,
# the scan pins first, meets registers of the top's group on tap 2, about
# 2 ns behind tck, so its budget counts from their mean arrival; counted
# from the TAP's registers it put every scan_in 2.8 ns of hold short.
if {$::eac_mode ne "func"} {
  set jtag [at_mean_arrival tck]
  set group [at_mean_arrival tap2]
  set own_budget {rst_n m_axi_aresetn reg_rst_n trst_n tms tdi}
  # At shift entry scan_en takes the protocol's window on tck instead, and an
  # input delay with a reference pin can be neither replaced nor unset.
  if {$::eac_mode eq "shift_entry"} {
    lappend own_budget scan_en
  }
  set test_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $own_budget} {
      lappend test_inputs $port
    }
  }
  set test_outputs {}
  foreach port [all_outputs] {
    if {[get_full_name $port] ne "tdo"} {
      lappend test_outputs $port
    }
  }
  set_input_delay {*}$group -max 2000 $test_inputs
  set_input_delay {*}$group -min 0 $test_inputs
  set_output_delay {*}$group -max 2000 $test_outputs
  set_output_delay {*}$group -min 0 $test_outputs
  set_input_delay {*}$jtag -max 2000 [get_ports {tms tdi}]
  set_input_delay {*}$jtag -min 0 [get_ports {tms tdi}]
  set_output_delay {*}$jtag -max 2000 [get_ports tdo]
  set_output_delay {*}$jtag -min 0 [get_ports tdo]
  return
}

# Functional port budgets, outside the block, from the mean clock arrival
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set test [at_mean_arrival tck]

# Frame store
set axi_inputs [get_ports {m_axi_arready m_axi_rdata* m_axi_rresp* m_axi_rid* m_axi_rlast m_axi_rvalid}]
set_input_delay {*}$core -max 425 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set axi_outputs [get_ports {m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arid* m_axi_arvalid m_axi_rready}]
set_output_delay {*}$core -max 425 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Pixel port
set_input_delay {*}$core -max 380 [get_ports pix_ready]
set_input_delay {*}$core -min 0 [get_ports pix_ready]
set_output_delay {*}$core -max 380 [get_ports {pix_valid pix_data* pix_tag*}]
set_output_delay {*}$core -min 0 [get_ports {pix_valid pix_data* pix_tag*}]

# Pass-through bus; the decoder abuts, so the budget is mostly the partitions'
set_input_delay {*}$core -max 470 [get_ports pt_in*]
set_input_delay {*}$core -min 0 [get_ports pt_in*]
set_output_delay {*}$core -max 470 [get_ports pt_out*]
set_output_delay {*}$core -min 0 [get_ports pt_out*]

# Register port
set_input_delay {*}$register -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# JTAG and scan_en, on the test clock
set_input_delay {*}$test -max 2000 [get_ports {tms tdi scan_en}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi scan_en}]
set_output_delay {*}$test -max 2000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]
