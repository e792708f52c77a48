#!/bin/bash
# Flat timing sessions of eac_top (the modes of a corner side by side), then the table
folder=$1
modes=$2
corners=$3
mkdir -p "$folder"

for corner in $corners; do
  case $corner in
    slow) top_spef=$FLAT_TOP_SPEF_SLOW; part_spef=$PART_SPEF_SLOW ;;
    fast) top_spef=$FLAT_TOP_SPEF_FAST; part_spef=$PART_SPEF_FAST ;;
    *) echo "flat_timing: unknown corner $corner"; exit 1 ;;
  esac
  for mode in $modes; do
    rm -f "$folder/flat_${mode}_$corner.txt"
    script=scripts/flat_timing.tcl
    if [ "$mode" = shift_entry ]; then
      script=scripts/flat_shift_entry.tcl
    fi
    EAC_MODE=$mode EAC_CORNER=$corner EAC_REPORTS=$folder \
      EAC_TOP_NETLIST=$FLAT_TOP_NETLIST EAC_TOP_SPEF=$top_spef \
      EAC_PART_NETLIST=$PART_NETLIST EAC_PART_SPEF=$part_spef \
      OMP_NUM_THREADS=$FLAT_THREADS sta -no_init -exit -threads "$FLAT_THREADS" $script \
      > "$folder/flat_${mode}_$corner.log" 2>&1 &
  done
  wait
done

tclsh scripts/flat_summary.tcl "$folder" "$modes" "$corners" | tee "$folder/summary.txt"
exit "${PIPESTATUS[0]}"
