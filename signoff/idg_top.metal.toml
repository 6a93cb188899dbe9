# Sign-off of a metal-only ECO (flow/eco_metal.tcl, make idg_top-metal-eco):
# the level's own configuration on the ECO's folder, given with
# -D dir=FOLDER, whose start.odb is the released database. Only the metal
# layers may differ from it: the cells, their places, the fill, the pins,
# their order and the outline stay.
include = "signoff/idg_top.toml"

[frozen]
start = "$dir/start.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
