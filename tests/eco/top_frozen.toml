# a metal-only change of release 1.2's routed top: its base layers, pins, ports, outline, placement
# and clock tree stay as they were
[frozen]
start = "build/start/trk_top.def"
keep = ["base_layers", "pins", "outline", "ports", "pin_order", "placement", "clock_tree"]
