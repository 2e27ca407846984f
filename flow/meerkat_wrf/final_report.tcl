# ----------------------------------------------------------------------------
# final_report.tcl  Layer resistance of M8 and M9 before the final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the final report's power
# grid analysis stops on them (PSM-0021, run 15). The values are those of
# the kit's extraction rules, in ohm per square um of the platform's units.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
