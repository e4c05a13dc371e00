================================================================
N1: the released configurations rebuilt, and their metal density
================================================================

The derivative's work changed shared files: the floorplan script (new
settings), the placement stage (the read-capture match as a procedure), the
grade's RTL patch (spaces in the connections of ``u_fft``) and the
configurations' common part (density). A clean clone of commit c929095, with
an empty ``HOME``, ran ``make handoff eco fix grade`` in 15.5 minutes. The
frozen design's stitched DEF and the final DEFs of the four released
configurations came out byte-identical to those of run R6:

.. code-block:: text

    513614514d96626643daa5816d4e2df69435fbc79bb664420f2612145a7e66b5  dpe 3_2_stitch.def
    7494b0b065690dc2452e4b883c315b278c467cc880ef9b5a3f8be0200261bbe8  dpe 6_final.def
    012ba747e6ffed9703561e41167579341b2d526291a2cbec87d74144c1dd32e9  dpe_eco 6_final.def
    2bba19570d975de9e92f02d8922e1701a6d27d0ba9ea059419a0c5b656e9539c  dpe_fix 6_final.def
    1ae778b28d82611f3b77e8868d5193cad3313b538ba32c13df5f3aea42c696fe  dpe_100 6_final.def

Before that, the floorplan script's plan files for the frozen design and the
grade had come out byte-identical, and the stitched DEF of the frozen design
again after the placement change. The floorplan check with its channels
measured from the core's edges (commit c9ffcf6) passes on the frozen
design's stitched layout, with 25 self-test cases.

Metal density
-------------

The sign-off command's drc check with ``[decks] density = true`` ran alone
(``--only drc``) on the GDS of each released configuration as built at
release 1.4. Clear area of each metal over the whole die, from the density
deck's log:

=================  =====  =====  =====  =====  =====  =====  ========
configuration      li1    met1   met2   met3   met4   met5   drc
=================  =====  =====  =====  =====  =====  =====  ========
frozen design      0.474  0.788  0.902  0.911  0.892  0.885  PASS
ECO, updated kit   0.474  0.788  0.902  0.911  0.892  0.885  PASS
revision 2 fix     0.474  0.788  0.902  0.910  0.892  0.885  PASS
100 MHz grade      0.476  0.786  0.900  0.904  0.890  0.885  PASS
=================  =====  =====  =====  =====  =====  =====  ========

The rule's bound is 0.4 on each metal, so no released layout needs fill,
and li1 is the nearest rule, as expected. The deck has no windows: it
bounds each metal's density over the whole die only. Density in windows,
which the kit's deck does not check, was not judged.
