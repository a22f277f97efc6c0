# Parasitics of a routed stage from OpenROAD's extractor, with the kit's rules and the flow's via resistances.
# The place and route tool's own extractor spreads a long wire's capacitance along it, where this one puts a
# straight run's capacitance at its far end: on the register domain's clock net clknet_2_0_0__015257_ of
# run 09 both find the same resistance and capacitance (2.39 kohm, 37 fF), but the far loads' Elmore delay
# is 21.6 ps in the first and 29.4 ps in the second, and sign-off times the layout on the second's.
source flow/settings.tcl

set stage $::env(EXTRACT_STAGE)
read_lefs
read_def $results/$stage.def
set_via_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $results/${stage}_open.spef
