
# a metal-only change: the base layers, pins and outline of the released partition stay
[frozen]
start = "build/start/final.def"
keep = ["base_layers", "pins", "outline"]
