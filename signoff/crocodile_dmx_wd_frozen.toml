# Crocodile-DMX revision wd: what the ECO holds of the low-power derivative's final layout
[frozen]
start = "build/crocodile_dmx/lp/final/final.def"
keep = ["pins", "outline", "placement", "clock_tree"]
reason = "wd is the low-power derivative's routed layout with the watchdog's cells added in free sites, so pins, outline, the place of every lp cell and the clock tree stay as signed off"
