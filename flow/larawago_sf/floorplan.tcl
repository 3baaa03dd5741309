# =============================================================================
# floorplan.tcl : larawago_sf die, rows and layers
# =============================================================================

set db       [ord::get_db]
set geometry [top_geometry]
dict with geometry {}

puts [format "floorplan: bank %.3f x %.3f um" [place_microns $bank_w] [place_microns $bank_h]]
puts [format "floorplan: channels west %.3f, spine %.3f, east %.3f um" \
    [place_microns $west] [place_microns $spine] [place_microns $east]]
puts [format "floorplan: channels south %.3f, between rows %.3f, north %.3f um" \
    [place_microns $south] [place_microns $middle] [place_microns $north]]
puts [format "floorplan: die %.3f x %.3f um" [place_microns $die_w] [place_microns $die_h]]

# The channels run to the die edge. The core stops one row short of the south
# and north edges, because pdngen drops the rail vias of a rail that sits on
# the die edge and leaves that rail unconnected.
set row_h [place_microns [[[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite $::kit(site)] getHeight]]
set die  [list 0 0 [place_microns $die_w] [place_microns $die_h]]
set core [list 0 $row_h [place_microns $die_w] [expr {[place_microns $die_h] - $row_h}]]
initialize_floorplan -site $::kit(site) -die_area $die -core_area $core
kit_tracks
flow_layers
