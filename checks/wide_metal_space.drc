# TopMetal2 space beside wide lines (rule TM2.bR of the kit's layout rules, section TopMetal2), on a chip GDS.
# klayout -b -r checks/wide_metal_space.drc -rd input=GDS -rd top_cell=NAME -rd report=LYRDB
#
# The kit's deck checks this recommended rule as a separation between the layer and its own wide part, which
# gives no marker on this machine's KLayout, even for two 10 um lines 3 um apart, and sign-off's DRC shows none
# either. Markers are counted wherever they lie, inside the kit's cells too.

min_space = 5.0
min_width = 5.0
min_run = 50.0

source($input, $top_cell)
report("TopMetal2 space beside lines wider than #{min_width} um", $report)
deep

# Lines over #{min_width} um wide, outside inductor regions
top_metal2 = input(134, 0) - input(27, 0)
wide = top_metal2.sized(-(min_width / 2).um).sized((min_width / 2).um)

# A two-layer separation from the wide part finds nothing here where both layers hold the same line, so the
# space of the whole layer is measured and kept where one side is a wide line.
close = top_metal2.space(min_space.um, projection, projection_limits((min_run + 0.001).um, nil))
markers = close.interacting(wide)
markers.output("TM2.bR", "TopMetal2 space under #{min_space} um beside a line wider than #{min_width} um, over a run of more than #{min_run} um")

count = markers.count
markers.data.each do |pair|
  box = pair.bbox
  dbu = source.layout.dbu
  printf("marker TM2.bR: %.2f um apart, run %.2f um, at (%.2f, %.2f)\n", pair.distance * dbu,
         [pair.first.length, pair.second.length].min * dbu, box.center.x * dbu, box.center.y * dbu)
end
puts count == 0 ? "wide-metal-space: passed, 0 markers" : "wide-metal-space: failed, #{count} markers"
