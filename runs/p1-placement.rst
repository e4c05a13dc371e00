===================================
P1: first placement of the full RTL
===================================

The full RTL (commit a4ee247, flow of commit 1a36da6) was synthesized at the
slow corner and placed on the designed floorplan, with scan flops swapped in,
taps and the power grid, four threads.

==========================  ===============================
figure                      value
==========================  ===============================
standard cells, synthesis   32,073 (339,931 um2) and 9 SRAMs
core, die                   3,340.5 x 1,338.2 um, 3,360.8 x 1,360.0 um
utilization                 46.0% floorplan, 48.8% placed
setup, func, ss             worst slack +0.487 ns, WNS 0, TNS 0
setup, shift, ss            worst slack +9.818 ns
hold, ss, both modes        worst slack +0.284 ns
banned cells                0
==========================  ===============================

Clocks are ideal and wires estimated, so these figures show only that no
stage of the RTL misses the period by far. The worst path in the asynchronous
group runs from the core reset unit's last flop through the ``test_mode``
bypass multiplexer and eleven buffers to the reset pin of a cube output
register, 6.44 ns against 12.29 ns::

    Startpoint: u_core_rst.delayed_n[1]$_DFF_P_
    Endpoint: u_unload.u_cube_skid.out_data[53]$_DFFE_PP0P_
              (recovery check against rising-edge clock core_clk)
    ...  ^ _26562_/X (sky130_fd_sc_hd__mux2_2)             1.126
    ...  ^ rebuffer4981/X (sky130_fd_sc_hd__buf_4)          6.434
         6.439   data arrival time
        12.293   data required time

The early sign-off run on the placed DEF passed its lock, constrained,
exceptions, sdc and tap checks, and the equivalence check proved the placed
netlist equal to the RTL with ``scan_en`` held at 0. Not run: clock tree, hold
at the fast corner, routing and extraction. The scan chains were not stitched.
