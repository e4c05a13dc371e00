source [file dirname [file normalize [info script]]]/../eco/settings.tcl

# floorplan
# the second SoC's 2:1 slot; the core is the slot less the core margins, on the site and row grid
set slot {2683.2 1341.6}
set core_size {2662.94 1319.20}
set aspect_ratio 2.0
# about 58% of the slot's core is SRAM and standard cells; taps, spares, scan flops and port buffers add about
# four points by the stitched placement, as in the released outline, and repair a few more
set utilization 0.58
set utilization_placed_max 0.65
set cell_area_max 368000
# five macros of 479.78 um leave 264 um across the north row: 30 um side channels carry only the end faces'
# select and address pins, and the four gaps between macros get the rest
set side_channel 30.0
set macro_spacing 40.0
# port 0 faces the spine and port 1's read data the long edges, since port 1 brings 34 pins to its face and
# port 0 74, and only port 1's wires then pass the gaps
set north_orient R0
set south_orient MX
set south_under {bank0 bank1 bank2 bank3}
set south_gap 560.0

# placement
# port 1's capture registers at their pins in the edge channels
set read_capture {dout1*}

# spare cells at release 1.3's reach, counted for this outline
set spare_modules 154

# routing
# antenna repair with diodes alone: run A3's load gates included a clkinv_1, which the kit update bans
set antenna_repair_options {-diode_only}
