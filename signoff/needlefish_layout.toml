# OUTLINE
# Frozen at RTL freeze (commit e71da15): core 259.2 x 162.0 um from 50% starting utilization at 1.6:1, die 263.52 x 166.32 um.
# Both grades share it. The limits carry the die area; its width and height are held here.
[[goal]]
figure = "die_width_um"
max = 263.52

[[goal]]
figure = "die_height_um"
max = 166.32

# POWER
# The bumps of each rail on a 50 um pitch, each taken as the M9 strap points under its 16 um pad. Generated from the final
# layout by scripts/power_sources.tcl (make flow-sources).
[power]
workload = "test=workload"
sources.VDD = [["M9", 25.000, 17.000], ["M9", 25.000, 19.000], ["M9", 25.000, 21.000], ["M9", 25.000, 23.000], ["M9", 25.000, 25.000], ["M9", 25.000, 27.000], ["M9", 25.000, 29.000], ["M9", 25.000, 31.000], ["M9", 25.000, 33.000], ["M9", 25.000, 67.000], ["M9", 25.000, 69.000], ["M9", 25.000, 71.000], ["M9", 25.000, 73.000], ["M9", 25.000, 75.000], ["M9", 25.000, 77.000], ["M9", 25.000, 79.000], ["M9", 25.000, 81.000], ["M9", 25.000, 83.000], ["M9", 25.000, 117.000], ["M9", 25.000, 119.000], ["M9", 25.000, 121.000], ["M9", 25.000, 123.000], ["M9", 25.000, 125.000], ["M9", 25.000, 127.000], ["M9", 25.000, 129.000], ["M9", 25.000, 131.000], ["M9", 25.000, 133.000], ["M9", 75.000, 17.000], ["M9", 75.000, 19.000], ["M9", 75.000, 21.000], ["M9", 75.000, 23.000], ["M9", 75.000, 25.000], ["M9", 75.000, 27.000], ["M9", 75.000, 29.000], ["M9", 75.000, 31.000], ["M9", 75.000, 33.000], ["M9", 75.000, 67.000], ["M9", 75.000, 69.000], ["M9", 75.000, 71.000], ["M9", 75.000, 73.000], ["M9", 75.000, 75.000], ["M9", 75.000, 77.000], ["M9", 75.000, 79.000], ["M9", 75.000, 81.000], ["M9", 75.000, 83.000], ["M9", 75.000, 117.000], ["M9", 75.000, 119.000], ["M9", 75.000, 121.000], ["M9", 75.000, 123.000], ["M9", 75.000, 125.000], ["M9", 75.000, 127.000], ["M9", 75.000, 129.000], ["M9", 75.000, 131.000], ["M9", 75.000, 133.000], ["M9", 125.000, 17.000], ["M9", 125.000, 19.000], ["M9", 125.000, 21.000], ["M9", 125.000, 23.000], ["M9", 125.000, 25.000], ["M9", 125.000, 27.000], ["M9", 125.000, 29.000], ["M9", 125.000, 31.000], ["M9", 125.000, 33.000], ["M9", 125.000, 67.000], ["M9", 125.000, 69.000], ["M9", 125.000, 71.000], ["M9", 125.000, 73.000], ["M9", 125.000, 75.000], ["M9", 125.000, 77.000], ["M9", 125.000, 79.000], ["M9", 125.000, 81.000], ["M9", 125.000, 83.000], ["M9", 125.000, 117.000], ["M9", 125.000, 119.000], ["M9", 125.000, 121.000], ["M9", 125.000, 123.000], ["M9", 125.000, 125.000], ["M9", 125.000, 127.000], ["M9", 125.000, 129.000], ["M9", 125.000, 131.000], ["M9", 125.000, 133.000], ["M9", 175.000, 17.000], ["M9", 175.000, 19.000], ["M9", 175.000, 21.000], ["M9", 175.000, 23.000], ["M9", 175.000, 25.000], ["M9", 175.000, 27.000], ["M9", 175.000, 29.000], ["M9", 175.000, 31.000], ["M9", 175.000, 33.000], ["M9", 175.000, 67.000], ["M9", 175.000, 69.000], ["M9", 175.000, 71.000], ["M9", 175.000, 73.000], ["M9", 175.000, 75.000], ["M9", 175.000, 77.000], ["M9", 175.000, 79.000], ["M9", 175.000, 81.000], ["M9", 175.000, 83.000], ["M9", 175.000, 117.000], ["M9", 175.000, 119.000], ["M9", 175.000, 121.000], ["M9", 175.000, 123.000], ["M9", 175.000, 125.000], ["M9", 175.000, 127.000], ["M9", 175.000, 129.000], ["M9", 175.000, 131.000], ["M9", 175.000, 133.000], ["M9", 225.000, 17.000], ["M9", 225.000, 19.000], ["M9", 225.000, 21.000], ["M9", 225.000, 23.000], ["M9", 225.000, 25.000], ["M9", 225.000, 27.000], ["M9", 225.000, 29.000], ["M9", 225.000, 31.000], ["M9", 225.000, 33.000], ["M9", 225.000, 67.000], ["M9", 225.000, 69.000], ["M9", 225.000, 71.000], ["M9", 225.000, 73.000], ["M9", 225.000, 75.000], ["M9", 225.000, 77.000], ["M9", 225.000, 79.000], ["M9", 225.000, 81.000], ["M9", 225.000, 83.000], ["M9", 225.000, 117.000], ["M9", 225.000, 119.000], ["M9", 225.000, 121.000], ["M9", 225.000, 123.000], ["M9", 225.000, 125.000], ["M9", 225.000, 127.000], ["M9", 225.000, 129.000], ["M9", 225.000, 131.000], ["M9", 225.000, 133.000]]
sources.VSS = [["M9", 50.000, 42.000], ["M9", 50.000, 44.000], ["M9", 50.000, 46.000], ["M9", 50.000, 48.000], ["M9", 50.000, 50.000], ["M9", 50.000, 52.000], ["M9", 50.000, 54.000], ["M9", 50.000, 56.000], ["M9", 50.000, 58.000], ["M9", 50.000, 92.000], ["M9", 50.000, 94.000], ["M9", 50.000, 96.000], ["M9", 50.000, 98.000], ["M9", 50.000, 100.000], ["M9", 50.000, 102.000], ["M9", 50.000, 104.000], ["M9", 50.000, 106.000], ["M9", 50.000, 108.000], ["M9", 50.000, 142.000], ["M9", 50.000, 144.000], ["M9", 50.000, 146.000], ["M9", 50.000, 148.000], ["M9", 50.000, 150.000], ["M9", 50.000, 152.000], ["M9", 50.000, 154.000], ["M9", 50.000, 156.000], ["M9", 50.000, 158.000], ["M9", 100.000, 42.000], ["M9", 100.000, 44.000], ["M9", 100.000, 46.000], ["M9", 100.000, 48.000], ["M9", 100.000, 50.000], ["M9", 100.000, 52.000], ["M9", 100.000, 54.000], ["M9", 100.000, 56.000], ["M9", 100.000, 58.000], ["M9", 100.000, 92.000], ["M9", 100.000, 94.000], ["M9", 100.000, 96.000], ["M9", 100.000, 98.000], ["M9", 100.000, 100.000], ["M9", 100.000, 102.000], ["M9", 100.000, 104.000], ["M9", 100.000, 106.000], ["M9", 100.000, 108.000], ["M9", 100.000, 142.000], ["M9", 100.000, 144.000], ["M9", 100.000, 146.000], ["M9", 100.000, 148.000], ["M9", 100.000, 150.000], ["M9", 100.000, 152.000], ["M9", 100.000, 154.000], ["M9", 100.000, 156.000], ["M9", 100.000, 158.000], ["M9", 150.000, 42.000], ["M9", 150.000, 44.000], ["M9", 150.000, 46.000], ["M9", 150.000, 48.000], ["M9", 150.000, 50.000], ["M9", 150.000, 52.000], ["M9", 150.000, 54.000], ["M9", 150.000, 56.000], ["M9", 150.000, 58.000], ["M9", 150.000, 92.000], ["M9", 150.000, 94.000], ["M9", 150.000, 96.000], ["M9", 150.000, 98.000], ["M9", 150.000, 100.000], ["M9", 150.000, 102.000], ["M9", 150.000, 104.000], ["M9", 150.000, 106.000], ["M9", 150.000, 108.000], ["M9", 150.000, 142.000], ["M9", 150.000, 144.000], ["M9", 150.000, 146.000], ["M9", 150.000, 148.000], ["M9", 150.000, 150.000], ["M9", 150.000, 152.000], ["M9", 150.000, 154.000], ["M9", 150.000, 156.000], ["M9", 150.000, 158.000], ["M9", 200.000, 42.000], ["M9", 200.000, 44.000], ["M9", 200.000, 46.000], ["M9", 200.000, 48.000], ["M9", 200.000, 50.000], ["M9", 200.000, 52.000], ["M9", 200.000, 54.000], ["M9", 200.000, 56.000], ["M9", 200.000, 58.000], ["M9", 200.000, 92.000], ["M9", 200.000, 94.000], ["M9", 200.000, 96.000], ["M9", 200.000, 98.000], ["M9", 200.000, 100.000], ["M9", 200.000, 102.000], ["M9", 200.000, 104.000], ["M9", 200.000, 106.000], ["M9", 200.000, 108.000], ["M9", 200.000, 142.000], ["M9", 200.000, 144.000], ["M9", 200.000, 146.000], ["M9", 200.000, 148.000], ["M9", 200.000, 150.000], ["M9", 200.000, 152.000], ["M9", 200.000, 154.000], ["M9", 200.000, 156.000], ["M9", 200.000, 158.000], ["M9", 250.000, 42.000], ["M9", 250.000, 44.000], ["M9", 250.000, 46.000], ["M9", 250.000, 48.000], ["M9", 250.000, 50.000], ["M9", 250.000, 52.000], ["M9", 250.000, 54.000], ["M9", 250.000, 56.000], ["M9", 250.000, 58.000], ["M9", 250.000, 92.000], ["M9", 250.000, 94.000], ["M9", 250.000, 96.000], ["M9", 250.000, 98.000], ["M9", 250.000, 100.000], ["M9", 250.000, 102.000], ["M9", 250.000, 104.000], ["M9", 250.000, 106.000], ["M9", 250.000, 108.000], ["M9", 250.000, 142.000], ["M9", 250.000, 144.000], ["M9", 250.000, 146.000], ["M9", 250.000, 148.000], ["M9", 250.000, 150.000], ["M9", 250.000, 152.000], ["M9", 250.000, 154.000], ["M9", 250.000, 156.000], ["M9", 250.000, 158.000]]
