# SYNTHESIS
# gatesyn runs tools/synth.tcl from the project's root; the design comes in through SYNTH_* in the environment.
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
# laypnr runs OpenROAD scripts; it exits at the end of the script and fails on a Tcl error.
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# LAYOUT SETTINGS
# Options of laypnr's own reach the OpenROAD scripts through ORFS's variables. Its tree builder spends skew on
# setup unless a bound is given, and at the slice each ps of that came back as hold buffers on the scan paths
# (2,632 hold buffers unbounded, 2,066 at 20 ps).
CTS_ARGS = -max_skew 20

# EQUIVALENCE
# The reference is the RTL in word-level cells, without the scan outputs, which the RTL ties low.
# $(call reference,TOP,LIBERTY,OUTPUT,SOURCES)
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) --remove-port scan_out --findings $(3).findings -o $(3) $(4)

# eqcheck reads a job file (tools/equivalence_*.yml) whose Liberty list is filled in here. It refuses paths
# through a link and inputs in its working folder, so each job runs in the real build folder with its
# inputs one folder below. Only exit 0 is a pass.
# $(call equivalence_job,TEMPLATE,LIBERTY,JOB)
equivalence_job = sed "s|LIBERTY_FILES|[$$(printf "'%s', " $(2) | sed 's/, $$//')]|" $(1) > $(3)

# $(call equivalence,FOLDER): runs FOLDER/job.yml and prints the verdict, or the end of the log on a failure
equivalence = cd $(1) && eqcheck --config job.yml > run.log 2>&1 || { grep -v debug run.log | tail -15; exit 1; }; \
	grep -i verdict $(1)/run.log

# SIMULATION
SIMULATE = poppy sim

# A run has four states, with every register at X. A netlist runs on the kit's cell models without their
# timing checks and paths. Exit 1 is a failed check.
# $(call simulate,BENCH,FILE LIST,DEFINES,PLUSARGS)
simulate = $(SIMULATE) --threads $(THREADS) --build-threads $(THREADS) -f $(2) --top $(1) $(addprefix -D,$(3)) $(4)
simulate_netlist = $(call simulate,$(1),$(2),$(3),-nospecify $(4))

# PRESENCE
# CI fails at once when one of the tools is missing, before any stage runs.
TOOL_COMMANDS = gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; done
