=====================================================
F3: proof of the register crossing across both resets
=====================================================

The crossing between ``u_csr`` (``reg_clk``) and ``u_csr_core``
(``core_clk``) was proved on revision 3's RTL (``make rev3-sources``) and
shown to fail on revision 2's with design review D4's case as its
counterexample. ``make rev3-proofs`` runs eco/revision3/prove_crossing.py
three times, on revision 3, on revision 2 and on a mutant of revision 3, and
writes to build/rev3_proof.

The harness, eco/revision3/crossing.sv, holds the real ``dpe_csr``,
``dpe_csr_core``, ``dpe_sync2``, ``dpe_core_rst`` and ``dpe_rst_sync``, wired
as in rtl/dpe.sv with ``test_mode`` and ``scan_en`` at 0, so that both resets
enter at their pins. The clock gates are latch models of the kit's cell. Every
register is clocked by its own clock on a global step, and both clocks are
free inputs, so that their edges come in any order and may fall on the same
step. Registers without reset start at any value. Each property runs as its
own task of sby, with abc pdr for the proofs and smtbmc with yices for the
cover.

Assumptions
===========

==================  =========================================================
input               assumption
==================  =========================================================
clocks              at least one ``core_clk`` edge after each ``reg_clk``
                    edge and no later than the next one
``core_rst_n``      low at the first step, released only after 4
                    ``core_clk`` edges that sample it low, otherwise free
``reg_rst_n``       low at the first step, released only after 2
                    ``reg_clk`` edges that sample it low, otherwise free
register port       changes only at a ``reg_clk`` edge, and holds an access
                    until ``csr_ack`` while ``reg_rst_n`` is high
table               ``tbl_ack`` only for a request that the table took, one
                    for each and none while the core domain is in reset,
                    with no shortest latency and any ``tbl_rdata``
status sources      free at every step
==================  =========================================================

The proof does not rest on the 4:1 or 5:1 ratio of the clocks, only on
``core_clk`` being no slower than ``reg_clk``. Without that assumption
revision 3 fails ``hold``, ``once``, ``status``, ``table`` and ``repeat``
(steps 13 to 42, run ``--core-per-reg 0``), and only ``lost`` holds. At
power-up a core still holding its random state acknowledges the first
request, and after a register reset a core that misses the low phase of
``cross_req`` finishes the abandoned access and acknowledges it as the next
one. Both are limits of the handshake that revision 3 does not touch.

Properties
==========

A launch runs from a rise of ``cross_req`` to the next one. An access is
started when ``u_csr_core`` enters ``EXECUTE``.

=======  ===================================================================
task     property
=======  ===================================================================
hold     from a rise of ``cross_ack`` while ``cross_req`` is high,
         ``cross_ack`` stays high and ``cross_rdata`` keeps the word it had
         at the rise until ``cross_req`` falls, a core reset included
once     ``cross_ack`` rises at most once while ``cross_req`` is high, and
         ``csr_ack`` is high only with ``csr_req``, never in two
         consecutive ``reg_clk`` cycles, and for a core access only after
         ``cross_ack`` rose in its launch
status   at the acknowledge of a ``STATUS`` read, ``csr_rdata`` equals
         ``cross_rdata`` as it stood at the rise of ``cross_ack``, and
         ``csr_rdata`` is 0 in every other cycle
table    the same for a table read
lost     an access is acknowledged within 18 rounds while both domains stay
         out of reset, a round holding at least one edge of each clock, and
         the time that the table holds a request is not counted
repeat   a launch is started again only after a core reset since its last
         start, never after its ``cross_ack`` rose, and at least once before
         ``csr_ack``
cover    a ``STATUS`` read whose acknowledge stands through a whole core
         reset completes (reached, so this case is not excluded by the
         assumptions)
=======  ===================================================================

The ``status`` and ``table`` checks apply once ``cross_ack`` has risen in the
launch. An acknowledge without such a rise fails ``once``. 18 rounds is the
least bound that holds. With 17, ``lost`` fails at step 72 on a table write
presented right after another one, with both clocks in step.

Results
=======

==================  ================  ================  ================
task                revision 3        revision 2        mutant
==================  ================  ================  ================
hold                proved, 2 s       fails, step 25    fails, step 23
once                proved, 5 s       fails, step 42    fails, step 36
status              proved, 13 s      fails, step 45    fails, step 39
table               proved, 35 s      fails, step 54    fails, step 50
lost                proved, 31 s      proved, 78 s      proved, 36 s
repeat              proved, 5 s       fails, step 46    fails, step 41
cover               step 28, 3 s      step 34, 5 s      step 30, 3 s
whole run           36 s              79 s              37 s
==================  ================  ================  ================

The tasks ran side by side on 7 processes. The model has 437 registers, 340
inputs and about 3,000 gates, and pdr went to frame 43 on revision 3. Earlier
runs of revision 3 took 38 to 56 s. The time slices of pdr depend on
the machine's load, so the counterexamples differ from run to run. The
runner therefore checks that each counterexample of ``status`` has the shape
of D4's case before it passes.

The mutant is revision 3 with the core reset put back on ``cross_ack``. It
fails the same five properties with D4's case, so the proof can tell the fix
from its absence.

Revision 2
==========

The counterexample of ``status`` on revision 2 in the run above, from step
16 (each run writes its own to build/rev3_proof/rev2 as ``status.vcd`` and
``status.txt``):

.. code-block:: text

    step  core_clk  reg_clk  core_rst_n  rst_n  reg_rst_n  cross_req  cross_ack  cross_rdata  csr_ack  csr_rdata  events
      16         0        1           1      1          1          1          0  00000000        0  00000000  reg edge, cross_req rises
      17         1        1           1      1          1          1          0  00000000        0  00000000  core edge
      18         0        1           1      1          1          1          0  00000000        0  00000000
      19         1        1           0      1          1          1          0  00000000        0  00000000  core edge
      20         0        0           0      1          1          1          0  00000000        0  00000000
      21         1        0           0      1          1          1          0  00000000        0  00000000  core edge
      22         0        0           0      1          1          1          0  00000000        0  00000000
      23         1        0           0      1          1          1          1  00000000        0  00000000  core edge, cross_ack rises
      24         0        1           0      1          1          1          1  00000000        0  00000000  reg edge
      25         0        0           0      1          1          1          1  00000000        0  00000000
      26         1        0           0      1          1          1          1  00000000        0  00000000  core edge
      27         0        0           0      1          1          1          1  00000000        0  00000000
      28         1        0           1      0          1          1          0  00000000        0  00000000  core edge, cross_ack falls, core reset begins
      29         0        0           1      0          1          1          0  00000000        0  00000000
      30         1        1           1      0          1          1          0  00000000        0  00000000  core edge, reg edge
      31         0        1           1      0          1          1          0  00000000        0  00000000
      32         1        1           1      0          1          1          0  00000000        0  00000000  core edge
      33         0        1           1      0          1          1          0  00000000        0  00000000
      34         1        1           1      0          1          1          0  00000000        0  00000000  core edge
      35         0        1           1      0          1          1          0  00000000        0  00000000
      36         1        1           1      1          1          1          0  00000000        0  00000000  core edge, core reset ends
      37         0        1           1      1          1          1          0  00000000        0  00000000
      38         1        1           1      1          1          1          0  00000000        0  00000000  core edge
      39         0        1           0      1          1          1          0  00000000        0  00000000
      40         1        0           0      1          1          1          0  00000000        0  00000000  core edge
      41         0        0           0      1          1          1          0  00000000        0  00000000
      42         1        0           0      1          1          1          0  00000000        0  00000000  core edge
      43         0        0           0      1          1          1          0  00000000        0  00000000
      44         1        0           0      1          1          1          1  00000001        0  00000000  core edge, cross_ack rises, cross_rdata changes
      45         1        1           0      1          1          0          1  00000001        1  00000001  reg edge, cross_req falls, csr_ack

``rst_n`` is the core domain's reset after ``u_core_rst``. The ``STATUS``
read is acknowledged at step 23 with ``IDLE`` 0, and the first stage of
``u_ack_sync`` takes the acknowledge at the ``reg_clk`` edge of step 24. The
core reset, asserted at the pin at step 19, reaches the logic at step 28 and
clears ``cross_ack`` with ``cross_req`` still high. After it ends at step 36
the core sees the request again, performs the read a second time and loads
``cross_rdata`` with ``IDLE`` 1 at step 44. At the ``reg_clk`` edge of step
45 the register side takes that word, not the one it was acknowledged with.
In the RTL the new word arrives a step before the edge. In the netlist a
``reg_clk`` edge inside the reload's window is D4's case, where
``csr_rdata`` can take a mixed word.

With at least four ``core_clk`` edges from one ``reg_clk`` edge to the next,
the ratio of the 80 MHz core, revision 2 still fails ``status`` with D4's
case (step 74, 164 s for the whole run). A first form of the ``status``
check, which also required a rise of ``cross_ack`` in the launch, found a
second failure of revision 2 first. There the repeated access's acknowledge
rises after ``cross_req`` has fallen, and ``u_ack_sync`` passes it to the
next access, which is then acknowledged before the core has seen it. That
check now belongs to ``once``. On an uncommitted copy of the harness it
failed on revision 2 at step 51 with one ``core_clk`` edge per ``reg_clk``
cycle and was proved with four. Revision 3 passes it at one.

A write can be started more than twice in one launch on revision 3. On an
uncommitted copy of the harness, a cover of a third start of a write was
reached at step 41, with two core resets before the acknowledge. The
interface description's "possibly a second time" holds for each core reset
that meets the access, and ``repeat`` is stated that way.

Not checked
===========

The proof is on the RTL. The netlists of the metal-only fix are tied to it by
``make rev3-equiv``, and the timing at the netlist is left to the timing
simulation. The proof takes the synchronizers' first stages as settling to
either value, with no late settling. It does not cover test mode or scan
shift, the table's real latency or revision 1, whose ``dpe_csr_core`` lacks
the ``cube_valid`` and ``load_open`` ports that the harness connects.
