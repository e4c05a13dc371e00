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
S1   9d5af78  signoff      0.00      0.00      +0.080 ff  0         0      483,708
S2   5ed88ba  signoff      0.00      0.00      +0.074 ff  0         0      501,729
S3   eef4c13  signoff      0.00      0.00      +0.074 ff  0         0      501,729
===  =======  ===========  ========  ========  =========  ========  =====  ==============

Records
=======

- `P1 <p1-placement.rst>`_: first placement of the full RTL.
- `S1 <s1-signoff.rst>`_: first whole sign-off run on the routed GDS
  (pictures: final-s1.png, clock-s1.png).
- `S2 <s2-signoff.rst>`_: whole sign-off run with the balanced clock tree
  (pictures: final-s2.png, clock-s2.png).
- `D1 <d1-eco-dryrun.rst>`_: ECO dry run of the kit update on the S2 layout.
- `S3 <s3-signoff.rst>`_: ``make signoff`` from a clean checkout, SIGNOFF PASS.

runs/signoff.csv holds the main figures of run S2, written by the sign-off
command's ``--record`` option.
