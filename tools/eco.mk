# ECO CONES
# The ECO's cone search proves each patched netlist against the new one with eqcheck, register by register,
# and reads back the register inputs that still differ. This file stays out of the frozen stages' stamps.
# $(call prove_netlists,TOP,FOLDER,LIBERTY), to which the two netlists are appended
prove_netlists = $(PYTHON) tools/prove_netlists.py --top $(1) --work $(2) $(addprefix --lib ,$(3))
