source [file dirname [file normalize [info script]]]/../eco/settings.tcl

# floorplan
# release 1.3's core, so that the outline, macro sites and pins stay those of the 80 MHz design
set core_size {3341.90 1338.24}
# standard cells of the synthesized netlist, 8% over release 1.3's 340,776 um2, so that the outline stays under 50%
set cell_area_max 368000

# placement
set reset_release {u_core_rst.released_n*}
set read_capture {dout0* dout1*}
