# Flops, clock gates and macro pins of the top whose data or enable logic an
# asynchronously asserted reset reaches. Run from the project root with
#   yosys -q -c scripts/reset_reach.tcl
# and read build/reset_reach/reach.txt.

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out build/reset_reach
file mkdir $out

# Kit cells and macros as black boxes, the partition by its ports
yosys read_liberty -lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
yosys read_liberty -lib $kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
yosys read_liberty -lib $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
yosys read_liberty -lib $kit/fakeram_256x128.lib
yosys read_liberty -lib $kit/fakeram7_128x64.lib
yosys read_slang {*}[lsort [glob rtl/common/*.sv]] rtl/part/eac_part_pkg.sv \
  {*}[lsort [glob rtl/part/*.sv]] {*}[lsort [glob rtl/top/*.sv]] \
  --top eac_top --blackboxed-module eac_part

# Single-bit gates and nets, so that each cone is exact to the bit. A
# synchronous reset goes to the flop's reset pin. The opt passes run one by
# one without opt_merge, which would fold the partitions' four reset
# pipelines into one.
yosys hierarchy -top eac_top
yosys proc
yosys flatten
yosys opt_expr
yosys opt_muxtree
yosys opt_reduce
yosys opt_expr -mux_undef
yosys opt_clean
yosys opt_dff
yosys opt_clean
yosys memory
yosys opt_expr
yosys opt_muxtree
yosys opt_reduce
yosys opt_dff
yosys opt_clean
yosys techmap
yosys opt_expr
yosys splitnets -ports
yosys opt_clean -purge

# A cone ends at every storage element and at the partitions
set stops {-[Q,GCLK,rd_out]:-eac_part[ray_ready,fill_ready,pix_valid,pix_data,pt_out,scan_out]}
set flop {t:$_*DFF*_}
set sinks {t:$_*DFF*_ t:ICG* t:DLL* t:fakeram* t:eac_part %u %u %u %u}
set data_pins {D,E,ENA,ce_in,we_in,addr_in,wd_in,ray_valid,ray_data,fill_valid,fill_data,pix_ready,rst_n}

proc names {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set counts [dict create]
  foreach line $lines {
    if {$line eq ""} continue
    regsub {^eac_top/} $line {} line
    regsub {\[[0-9]+\]$} $line {} line
    dict incr counts $line
  }
  return $counts
}

set lines {}
foreach reset {core_rst_n axi_rst_n reg_side_rst_n trst_n} {
  yosys select -set cone w:$reset %co*:$stops
  yosys select -set wires @cone w:* %i
  yosys select -assert-min 2 @cone

  # Reached at a data or enable pin
  yosys select -set data @wires %co1:+\[$data_pins\] {*}$sinks %i
  yosys select -write $out/$reset.flops @data $flop %i %co1:+\[Q\] w:* %i
  yosys select -write $out/$reset.gates @data t:ICG* %i %co1:+\[GCLK\] w:* %i
  yosys select -write $out/$reset.macros @data t:fakeram* t:eac_part %u %i
  yosys select -write $out/$reset.latches @data t:DLL* %i

  # Reached at the reset pin alone
  yosys select -write $out/$reset.reset_only @wires %co1:+\[R\] $flop %i @data %d %co1:+\[Q\] w:* %i

  lappend lines $reset
  foreach group {flops gates macros latches} {
    set counts [names $out/$reset.$group]
    foreach name [lsort [dict keys $counts]] {
      lappend lines [format "  %-8s %-48s %4d" $group $name [dict get $counts $name]]
    }
  }
  set bits 0
  dict for {name count} [names $out/$reset.reset_only] {
    incr bits $count
  }
  lappend lines [format "  %-8s %-48s %4d" reset "(flops reached at the reset pin alone)" $bits]
}

set report [open $out/reach.txt w]
puts $report [join $lines "\n"]
close $report
