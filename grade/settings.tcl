source [file dirname [file normalize [info script]]]/../eco/settings.tcl

# floorplan
# release 1.3's core, so that the outline, macro sites and pins stay those of the 80 MHz design
set core_size {3341.90 1338.24}
# standard cells of the synthesized netlist, 8% over release 1.3's 340,776 um2, so that the outline stays under 50%
set cell_area_max 368000

# placement
set reset_release {u_core_rst.released_n*}
# port 1 only: its registers feed the spine and drifted up to 826 um from the macro, while those of port 0 stay
# within 174 um, and pinning them too at the edge faces cost 1.1 mW of clock power in pads (runs G5 and G6)
set read_capture {dout1*}
