# SETTINGS
# Given with -rd: input, top_cell, report, and optionally threads and mode.
# The names follow sign-off's own decks, so that the deck can also be listed there.
source($input, $top_cell)
report("Fill rules of the extra deck", $report)

threads(($threads || 4).to_i)

# Deep mode checks each partition's fill once. Tiles must overlap by more
# than the widest reach below, TRANS at 4.9 um.
if $mode == "tiled"
  tiles(500.um)
  tile_borders(6.um)
else
  deep
end

# LAYERS
activ = input(1, 0)
gatpoly = input(5, 0)
pwell_block = input(46, 21)
trans = input(26, 0)
activ_fill = input(1, 22)
gatpoly_fill = input(5, 22)
metals = {
  "M1" => ["Metal1", input(8, 0), input(8, 22)],
  "M2" => ["Metal2", input(10, 0), input(10, 22)],
  "M3" => ["Metal3", input(30, 0), input(30, 22)],
  "M4" => ["Metal4", input(50, 0), input(50, 22)],
  "M5" => ["Metal5", input(67, 0), input(67, 22)]
}
top_metals = {
  "TM1" => ["TopMetal1", input(126, 0), input(126, 22)],
  "TM2" => ["TopMetal2", input(134, 0), input(134, 22)]
}

# The extra deck checks spacing with touching corners counted as zero space.
def corner_space(layer, value)
  layer.data.min_coherence = true
  markers = layer.space(value, euclidian)
  layer.data.min_coherence = false
  markers
end

def widest(layer, limit)
  layer.sized(-limit / 2, acute_limit).sized(limit / 2, acute_limit)
end

# ACTIV FILL
widest(activ_fill, 5.0.um).output("AFil.a", "Max. Activ:filler width = 5.00")
activ_fill.width(1.0.um, euclidian).output("AFil.a1", "Min. Activ:filler width = 1.00")
corner_space(activ_fill, 0.42.um).output("AFil.b", "Min. Activ:filler space = 0.42")
activ_fill.outside(pwell_block).separation(pwell_block, 1.5.um, euclidian)
  .output("AFil.i", "Min. Activ:filler space to edges of PWell:block = 1.50")

# GATPOLY FILL
widest(gatpoly_fill, 5.0.um).output("GFil.a", "Max. GatPoly:filler width = 5.00")
# The extra deck leaves touching corners out of this width rule alone.
gatpoly_fill.width(0.7.um, euclidian).with_distance(1, nil).output("GFil.b", "Min. GatPoly:filler width = 0.70")
corner_space(gatpoly_fill, 0.8.um).output("GFil.c", "Min. GatPoly:filler space = 0.80")
gatpoly_fill.separation(trans, 1.1.um, euclidian).output("GFil.f", "Min. GatPoly:filler space to TRANS = 1.10")
activ_fill.enclosed(gatpoly_fill, 0.18.um, projection)
  .output("GFil.j", "Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18")

# METAL1 TO METAL5 FILL
metals.each do |name, (layer, _, fill)|
  fill.width(1.0.um, euclidian).output("#{name}Fil.a1", "Min. #{layer}:filler width = 1.00")
  corner_space(fill, 0.42.um).output("#{name}Fil.b", "Min. #{layer}:filler space = 0.42")
  fill.separation(trans, 1.0.um, euclidian).output("#{name}Fil.d", "Min. #{layer}:filler space to TRANS = 1.00")
end

# TOPMETAL1 AND TOPMETAL2 FILL
top_metals.each do |name, (layer, _, fill)|
  fill.width(5.0.um, euclidian).output("#{name}Fil.a", "Min. #{layer}:filler width = 5.00")
  corner_space(fill, 3.0.um).output("#{name}Fil.b", "Min. #{layer}:filler space = 3.00")
  fill.separation(trans, 4.9.um, euclidian).output("#{name}Fil.d", "Min. #{layer}:filler space to TRANS = 4.90")
end

# FILL OVER DRAWN SHAPES
# MFil.c and its kin are separation checks, which pass a fill shape that
# overlaps the drawn layer. Such a tile joins the wire on the mask, and one
# across two wires shorts them, unseen by LVS, which reads no fill.
activ_fill.and(activ).output("AFil.overlap", "Activ:filler overlaps Activ")
gatpoly_fill.and(gatpoly).output("GFil.overlap", "GatPoly:filler overlaps GatPoly")
metals.merge(top_metals).each do |name, (layer, metal, fill)|
  fill.and(metal).output("#{name}Fil.overlap", "#{layer}:filler overlaps #{layer}")
end

# FILL PRESENT
fills = [["Activ", activ_fill], ["GatPoly", gatpoly_fill]]
fills += metals.merge(top_metals).values.map { |layer, _, fill| [layer, fill] }
fills.each { |layer, fill| puts "fill polygons on #{layer}: #{fill.hier_count}" }

puts "fill rules finished"
