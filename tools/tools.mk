# synthesis: gatesyn; place and route: laypnr; equivalence: eqcheck; four-state simulation: poppy
SYNTHESIZE = gatesyn tools/synth.tcl
PNR = laypnr -exit
EQUIVALENCE = tools/equivalence.sh
SIMULATE = tools/simulate.sh
