# Pin placement by edge

# Ports in bus order: buses by name, bits from 0 up
proc bus_order {left right} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $left -> left_bus left_bit
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $right -> right_bus right_bit
    if {$left_bus ne $right_bus} { return [string compare $left_bus $right_bus] }
    return [expr {($left_bit eq "" ? 0 : $left_bit) - ($right_bit eq "" ? 0 : $right_bit)}]
}

proc ports_matching {args} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    return [lsort -command bus_order $found]
}

# Pins are spread evenly over a span of one die edge (fractions of its length) and put
# on the layer's tracks, which start 12 nm from the die origin on M4 and M5 alike.
proc place_on_edge {names edge layer from to} {
    set die [[ord::get_db_block] getDieArea]
    set length [microns [expr {$edge in {west east} ? [$die dy] : [$die dx]}]]
    set track 0.048
    set count [llength $names]
    set step [expr {($to - $from) * $length / $count}]
    set position [expr {$from * $length + $step / 2.0}]
    foreach name $names {
        set along [expr {0.012 + round(($position - 0.012) / $track) * $track}]
        switch $edge {
            west { set location [list 0 $along]; set size {0.240 0.024} }
            east { set location [list [microns [$die xMax]] $along]; set size {0.240 0.024} }
            north { set location [list $along [microns [$die yMax]]]; set size {0.024 0.240} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
    }
}

# ADC bus on the whole west edge, lane 0 at the south end
place_on_edge [ports_matching adc_data* adc_valid] west $pin_layer_west 0.0 1.0

# Corrected bands on the whole east edge, band 0 at the south end
place_on_edge [ports_matching chan_data* chan_strobe] east $pin_layer_east 0.0 1.0

# North edge: AXI and AGC to the west, clocks and resets in the centre, scan to the east
place_on_edge [ports_matching s_axi_* agc_gain*] north $pin_layer_north 0.10 0.47
place_on_edge {core_clk axi_clk core_rst_n axi_rst_n} north $pin_layer_north 0.48 0.52
place_on_edge [ports_matching scan_*] north $pin_layer_north 0.53 0.90

# Every port must have a place.
foreach bterm [[ord::get_db_block] getBTerms] {
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}
