# synthesis: gatesyn; place and route: laypnr; equivalence: eqcheck
SYNTHESIZE = gatesyn tools/synth.tcl
PNR = laypnr -exit
EQUIVALENCE = tools/equivalence.sh
