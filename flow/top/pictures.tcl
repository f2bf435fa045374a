set build [file normalize $::env(TOP_BUILD)]
set picture $::env(PICTURE)
set_thread_count 8

# LAYOUT FROM DEF
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $build/[dict get {congestion place.def layout finish.def} $picture]

# VIEWS
# The viewer runs the drawing commands once the design is loaded, and then closes.
set common {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
}
if {$picture eq "congestion"} {
    # The global route is redone on the placed DEF with the placement stage's layers and adjustment, because the
    # router's own database cannot be read here.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion -verbose
    gui::show [string cat $common "
        gui::set_display_controls {Heat Maps/Routing Congestion} visible true
        save_image -resolution 0.25 $build/reports/place_congestion.png
        gui::dump_heatmap Routing $build/reports/place_congestion.csv
    "] false
} else {
    # A small picture for the README: the signal layers, with the power mesh above M7 left out.
    gui::show [string cat $common "
        gui::set_display_controls {Layers/*} visible true
        gui::set_display_controls {Nets/*} visible true
        gui::set_display_controls {Shape Types/*} visible true
        gui::set_display_controls {Layers/M8} visible false
        gui::set_display_controls {Layers/M9} visible false
        gui::set_display_controls {Layers/V8} visible false
        save_image -width 900 $build/reports/layout.png
    "] false
}
