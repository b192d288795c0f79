kind = "block"
kit = "sky130hd"

# OUTLINE
# 42% utilization of the free area by the netlist of the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 3395600
