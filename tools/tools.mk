# Tool commands

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref

# Synthesis with the SRAMs read as register models, for an equivalence
# between designs whose memories differ
SYNTHESIZE_MODELS = gatesyn tools/synth_models.tcl

# Layout
# The floorplan stage reads the constraints first, so it runs strict: it
# stops at any constraint that matches nothing and at any setting the router
# would otherwise guess.
LAYOUT = laypnr -exit
LAYOUT_STRICT = laypnr --no-guess -exit

# Layout pictures
# The layout tool accepts save_image and draws nothing, so the pictures are
# drawn by OpenROAD on Qt's off-screen platform.
DRAW = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Parasitics of the hand-off views
# The layout tool's extraction reads 4% more capacitance than sign-off's from
# the same rules, so the views are extracted by OpenROAD, as sign-off does.
EXTRACT = openroad -threads $(VIEW_THREADS) -exit -no_init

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

# Unit bench, compiled and run in one call on one thread
# The unit tests fill in {files}, {top} and {seed} and add the bench's own
# plusargs. The seed drives $urandom in the benches.
SIMULATE_UNIT = poppy sim --threads 1 --build-threads 2 --seed {seed} -f {files} --top {top}

TOOL_VERSIONS = gatesyn --version; laypnr -version; eqcheck --version; poppy --version

# Workload run with a monitor beside the bench, on two threads
# The power scripts fill in {files}, {top} and {monitor}. The SRAM models'
# timing checks fire on every access of a run without delays, so they are off.
SIMULATE_MONITORED = poppy sim --threads 2 -notimingchecks -f {files} --top {top} --top {monitor}

# Replay of a stimulus file on one thread
# The pilot phase replay fills in {files} and {top} and adds the stimulus.
SIMULATE_REPLAY = poppy sim --threads 1 -f {files} --top {top}

# Equivalence of the pilot phase block against release 2.1's with its output
# stage, by the team's checker (no answer at 1,800 s)
.PHONY: speed-pilot-block-equivalence
speed-pilot-block-equivalence: speed-source metal-source
	$(PYTHON) tools/pilot_block_equivalence.py --grade $(SPEED_SOURCE)/rtl --reference $(METAL_SOURCE)/rtl \
	  --sources speed/equivalence --wrapper-top pilot_phase_registered --work $(SPEED_BUILD)/pilot_block_equivalence
