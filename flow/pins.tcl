# ports by edge, placed in order along each edge
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
proc place_row {ports layer edge start pitch} {
    set position $start
    foreach port $ports {
        if {$edge eq "left"} {
            place_pin -pin_name $port -layer $layer -location [list 0 $position] -force_to_die_boundary
        } elseif {$edge eq "bottom"} {
            place_pin -pin_name $port -layer $layer -location [list $position 0] -force_to_die_boundary
        } else {
            place_pin -pin_name $port -layer $layer -location [list $position [expr {$::notch_y - 0.245}]]
        }
        set position [expr {$position + $pitch}]
    }
    return $position
}

# reference stream and row offset on the left edge, above the streak SRAMs
set left_ports [concat dma_row_offset_valid [bus dma_row_offset 2] ref_tready ref_tvalid ref_tuser ref_tlast [bus ref_tdata 128]]
set left_low [expr {$my + [sram_bottom $channel_edge] + $sram_h + $channel_edge}]
set left_high [expr {$my + $long_h}]
set pitch [expr {min($pin_pitch_left, ($left_high - $left_low) / [llength $left_ports])}]
set start [expr {($left_low + $left_high - $pitch * [llength $left_ports]) / 2}]
place_row $left_ports met3 left [expr {$start + $pitch / 2}] $pitch

# camera stream on the notch's lower edge, from cam_pin_start right of its
# lower-left vertex to the descreen SRAMs' channel
set cam_ports [concat cam_tvalid cam_tready cam_tuser cam_tlast [bus cam_tdata 128]]
set cam_low [expr {$mx + $short_w + $cam_pin_start}]
set cam_high [expr {$mx + $descreen_x - $channel_edge}]
set pitch [expr {min($pin_pitch_notch, ($cam_high - $cam_low) / [llength $cam_ports])}]
set start [expr {($cam_low + $cam_high - $pitch * [llength $cam_ports]) / 2}]
place_row $cam_ports met2 notch [expr {$start + $pitch / 2}] $pitch

# clock and reset under the corner, then records, AHB-Lite and test on the bottom edge
set bottom_groups [list \
    [list clk rst_n] \
    [concat rec_tvalid rec_tready rec_tlast [bus rec_tdata 64]] \
    [concat ahb_hclk ahb_hresetn ahb_hsel ahb_hready ahb_hwrite ahb_hreadyout ahb_hresp ahb_irq \
        [bus ahb_htrans 2] [bus ahb_hsize 3] [bus ahb_hburst 3] [bus ahb_hprot 4] [bus ahb_haddr 12] \
        [bus ahb_hwdata 32] [bus ahb_hrdata 32]] \
    [concat dft_scan_en dft_test_mode [bus dft_scan_in 9] [bus dft_scan_out 9]]]
set bottom_low [expr {$mx + max($short_w_min, $short_w - 2 * $pin_pitch_bottom)}]
set bottom_high [expr {$mx + $descreen_x - $channel_edge}]
set count 0
foreach group $bottom_groups { incr count [llength $group] }
set room [expr {$bottom_high - $bottom_low - $pin_group_gap * ([llength $bottom_groups] - 1)}]
set pitch [expr {min($pin_pitch_bottom, $room / $count)}]
set position [expr {$bottom_low + $pitch / 2}]
foreach group $bottom_groups {
    set position [expr {[place_row $group met2 bottom $position $pitch] + $pin_group_gap}]
}
