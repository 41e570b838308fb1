Bad inputs of the ECO revision's own checks. bad_inputs.sh runs each check on its input and requires it to fail.

targets_base    eco_targets.py on a configuration whose modes name the base's constraints (5 ps, 120 ps)
share_over      eco_share.py on a report whose frozen figures, written as the sign-off command writes a check's figures ({"value": ...}), add up to 4.37% of the base's 29,320 placed cells
share_missing   eco_share.py on a report whose frozen check left no figures
grid_removed    eco_freeze.tcl on a copy of the base database with the first shape of a supply net's first special wire removed (damage.tcl)
macro_moved     eco_freeze.tcl on a copy of the base database with its first macro moved by one site (damage.tcl)
clock_rewired   eco_freeze.tcl on a copy of the base database with the first sink of its first clock net moved to the next clock net (damage.tcl)

The databases are written into build/eco/bad from BASE_ODB (default build/LEVEL/final.odb, LEVEL default drf_ctrl).
