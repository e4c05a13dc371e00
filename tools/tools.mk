# synthesis: gatesyn; place and route: laypnr; equivalence: eqcheck; four-state simulation: poppy
SYNTHESIZE = gatesyn tools/synth.tcl
PNR = laypnr -exit
EQUIVALENCE = tools/equivalence.sh
SIMULATE = tools/simulate.sh
# timing simulation with SDF: poppy
TIMING_SIMULATE = python3 tools/timing_sim.py
