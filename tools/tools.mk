# Tool commands

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref

# Layout
# The floorplan stage reads the constraints first, so it runs strict: it
# stops at any constraint that matches nothing and at any setting the router
# would otherwise guess.
LAYOUT = laypnr -exit
LAYOUT_STRICT = laypnr --no-guess -exit

# Equivalence
EQUIVALENCE = eqcheck

.PHONY: eqcheck
eqcheck: equivalence

# Simulation
SIMULATE = poppy sim

# Four-state run of a file list, on two threads
# The scan shift and reset scripts fill in {files} and {top} and add their
# own plusargs.
SIMULATE_FILELIST = poppy sim --threads 2 -f {files} --top {top}

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version
