# One clock gate of u_part2 with its test enable held at 0, as if tied off,
# which leaves that end of scan_en untimed
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  if {[string match {g_part?2?.u_part/*} [get_full_name $gate]]} {
    set_case_analysis 0 [get_pins -of_objects $gate -filter "name == SE"]
    break
  }
}
