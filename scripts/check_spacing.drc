# Gaps under the kit's 18 nm minimum metal spacing on M1, M2 and M3, measured
# between any two edges or corners whatever their lengths (euclidean), notches
# inside one shape included, over the whole layout, flat, in tiles.
#
# The kit's design rules put every spacing on these layers at 18 nm or more
# (18 nm when both edges are longer than 36 nm, 25 to 31 nm when one or both
# are shorter). This measures only the 18 nm floor; the larger values for
# short edges are not measured here.
#
# klayout -b -r scripts/check_spacing.drc -rd input=GDS -rd top=CELL
#   -rd report=LYRDB [-rd threads=N]
source($input, $top)
report("Metal gaps under 18 nm on M1 to M3", $report)
flat
threads(($threads || "4").to_i)
tiles(30.um)
tile_borders(0.2.um)
verbose(false)

# The kit's layer map: drawing layers of M1, M2 and M3
{ "M1" => 19, "M2" => 20, "M3" => 30 }.each do |name, number|
  input(number, 0).space(18.nm, euclidian).output("#{name}.gap",
    "#{name}: two edges closer than 18 nm")
end
