# Bad input of the SDC limits check (scripts/checks.mk, check-sdc-limits-bad):
# clock paths held to 20 ps, which no routed clock net meets.
set_max_transition 20 -clock_path [all_clocks]
