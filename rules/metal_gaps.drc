# ---------------------------------------------------------------------------
# metal_gaps.drc : line-end and corner gaps on M2 and M3, whole die
# ---------------------------------------------------------------------------
# Run by signoff's drc check as an own deck, and by make metal_gaps_*.
# The kit's deck finds these rules only in its sampled windows, and it
# drops a marker that touches any pair of long edges closer than 20 nm,
# so a line end beside a neighbouring track goes unchecked. Here each rule
# measures edges by their own length, on the whole layout.

source($input, $top_cell)
report("M2 and M3 line-end and corner gaps", $report)
deep
threads(4)

# M2 and M3, pins counted as metal
metals = {
  "M2" => input(20, 0) + input(20, 251),
  "M3" => input(30, 0) + input(30, 251),
}

metals.each do |name, metal|
  metal = metal.merged
  edges = metal.edges

  # edge classes of the spacing rules
  tiny  = edges.with_length(nil, 24.nm + 1.dbu)
  mid   = edges.with_length(24.nm, 36.nm + 1.dbu)
  short = edges.with_length(nil, 36.nm + 1.dbu)
  long  = edges.with_length(36.nm + 1.dbu, nil)

  # edge to edge, facing
  short.separation(long, 25.nm, projection).output("#{name}.S.2", "#{name}.S.2 : spacing from an edge of 36 nm or less to one over 36 nm : 25nm")
  mid.space(27.nm, projection).output("#{name}.S.3", "#{name}.S.3 : spacing between two edges of 24 to 36 nm : 27nm")
  tiny.separation(mid, 27.nm, projection).output("#{name}.S.3-4", "#{name}.S.3-4 : spacing between an edge of 24 nm or less and one of 24 to 36 nm : 27nm")
  tiny.space(31.nm, projection).output("#{name}.S.4-5", "#{name}.S.4-5 : spacing between two edges of 24 nm or less : 31nm")

  # corner to corner, no parallel run: one marker a corner
  corners = metal.space(20.nm, euclidian, projection_limits(0, 1.dbu))
  corners.polygons(1.dbu).merged.output("#{name}.S.6", "#{name}.S.6 : corner-to-corner spacing : 20nm")
end
