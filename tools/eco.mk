# ECO CONES
# The ECO's cone search proves each patched netlist against the new one with eqcheck, register by register,
# and reads back the register inputs that still differ. This file stays out of the frozen stages' stamps.
# $(call prove_netlists,TOP,FOLDER,LIBERTY[,SCAN_ENABLE,SCAN_OUTPUTS]), to which the two netlists are appended.
# A candidate with stitched scan chains is proved with the scan enable held low and the scan outputs left out,
# and with eqcheck's control rule off, since each chain reads register outputs that the golden leaves unread.
prove_netlists = $(PYTHON) tools/prove_netlists.py --top $(1) --work $(2) $(addprefix --lib ,$(3)) \
	$(foreach name,$(4),--hold $(name)=0) $(addprefix --drop-port ,$(5)) $(if $(4),--no-control-rule)
