====
Runs
====

Every run of the flow that decided something. Slack is at ss_100C_1v60 in the
``func`` mode unless a row says otherwise; area is the standard-cell area
without taps.

===  =======  ===========  ========  ========  =========  ========  =====  ==============
run  commit   stage        WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC    area (um2)
===  =======  ===========  ========  ========  =========  ========  =====  ==============
P1   a4ee247  placement    0.00      0.00      +0.28      n/a       n/a    339,931 synth.
===  =======  ===========  ========  ========  =========  ========  =====  ==============

Records
=======

- `P1 <p1-placement.rst>`_: first placement of the full RTL.
