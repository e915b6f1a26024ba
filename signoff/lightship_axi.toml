include = "signoff/lightship_axi.limits.toml"
design = "designs/lightship_axi.json"

[vars]
build = "build/lightship_axi"
slice = "build/port_slice"

[files]
synth = "$build/synth/lightship_axi.v"
def = "$build/9_final.def"
gds = "$build/lightship_axi.gds"

[[mode]]
name = "func"
sdc = ["constraints/lightship_axi_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lightship_axi_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lightship_axi_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "port_slice"
lef = "$slice/abstract/port_slice.lef"
gds = "$slice/port_slice.gds"
lib = { slow = "$slice/abstract/port_slice_SS.lib", typical = "$slice/abstract/port_slice_TT.lib", fast = "$slice/abstract/port_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's six chains are stitched by location after global placement, and the RTL ties scan_out[29:24] low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where the one top chain that ends on cfg_clk flops passes from clk to cfg_clk; stitching names it after that chain, which follows the placement (chain 26 in release 1.3)"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
  "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "the equalizer issues subbursts of at most four beats, so the master port's upper length bits are zero"

# Power of the bench's workload run, fed at the bumps: 16 um pads on a 43.2 um
# grid, VDD and VSS in a checkerboard, with points along the M9 straps under
# each pad (flow/lightship_axi/bumps.py prints them from the layout).
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
  ["M9", 8.432, 9.12],
  ["M9", 8.432, 15.12],
  ["M9", 8.432, 21.12],
  ["M9", 13.832, 9.12],
  ["M9", 13.832, 15.12],
  ["M9", 13.832, 21.12],
  ["M9", 19.232, 9.12],
  ["M9", 19.232, 15.12],
  ["M9", 19.232, 21.12],
  ["M9", 94.832, 9.12],
  ["M9", 94.832, 15.12],
  ["M9", 94.832, 21.12],
  ["M9", 100.232, 9.12],
  ["M9", 100.232, 15.12],
  ["M9", 100.232, 21.12],
  ["M9", 105.632, 9.12],
  ["M9", 105.632, 15.12],
  ["M9", 105.632, 21.12],
  ["M9", 181.232, 9.12],
  ["M9", 181.232, 15.12],
  ["M9", 181.232, 21.12],
  ["M9", 186.632, 9.12],
  ["M9", 186.632, 15.12],
  ["M9", 186.632, 21.12],
  ["M9", 192.032, 9.12],
  ["M9", 192.032, 15.12],
  ["M9", 192.032, 21.12],
  ["M9", 267.632, 9.12],
  ["M9", 267.632, 15.12],
  ["M9", 267.632, 21.12],
  ["M9", 273.032, 9.12],
  ["M9", 273.032, 15.12],
  ["M9", 273.032, 21.12],
  ["M9", 278.432, 9.12],
  ["M9", 278.432, 15.12],
  ["M9", 278.432, 21.12],
  ["M9", 354.032, 9.12],
  ["M9", 354.032, 15.12],
  ["M9", 354.032, 21.12],
  ["M9", 359.432, 9.12],
  ["M9", 359.432, 15.12],
  ["M9", 359.432, 21.12],
  ["M9", 364.832, 9.12],
  ["M9", 364.832, 15.12],
  ["M9", 364.832, 21.12],
  ["M9", 440.432, 9.12],
  ["M9", 440.432, 15.12],
  ["M9", 440.432, 21.12],
  ["M9", 445.832, 9.12],
  ["M9", 445.832, 15.12],
  ["M9", 445.832, 21.12],
  ["M9", 451.232, 9.12],
  ["M9", 451.232, 15.12],
  ["M9", 451.232, 21.12],
  ["M9", 526.832, 9.12],
  ["M9", 526.832, 15.12],
  ["M9", 526.832, 21.12],
  ["M9", 532.232, 9.12],
  ["M9", 532.232, 15.12],
  ["M9", 532.232, 21.12],
  ["M9", 537.632, 9.12],
  ["M9", 537.632, 15.12],
  ["M9", 537.632, 21.12],
  ["M9", 613.232, 9.12],
  ["M9", 613.232, 15.12],
  ["M9", 613.232, 21.12],
  ["M9", 618.632, 9.12],
  ["M9", 618.632, 15.12],
  ["M9", 618.632, 21.12],
  ["M9", 624.032, 9.12],
  ["M9", 624.032, 15.12],
  ["M9", 624.032, 21.12],
  ["M9", 699.632, 9.12],
  ["M9", 699.632, 15.12],
  ["M9", 699.632, 21.12],
  ["M9", 705.032, 9.12],
  ["M9", 705.032, 15.12],
  ["M9", 705.032, 21.12],
  ["M9", 710.432, 9.12],
  ["M9", 710.432, 15.12],
  ["M9", 710.432, 21.12],
  ["M9", 51.632, 52.32],
  ["M9", 51.632, 58.32],
  ["M9", 51.632, 64.32],
  ["M9", 57.032, 52.32],
  ["M9", 57.032, 58.32],
  ["M9", 57.032, 64.32],
  ["M9", 62.432, 52.32],
  ["M9", 62.432, 58.32],
  ["M9", 62.432, 64.32],
  ["M9", 138.032, 52.32],
  ["M9", 138.032, 58.32],
  ["M9", 138.032, 64.32],
  ["M9", 143.432, 52.32],
  ["M9", 143.432, 58.32],
  ["M9", 143.432, 64.32],
  ["M9", 148.832, 52.32],
  ["M9", 148.832, 58.32],
  ["M9", 148.832, 64.32],
  ["M9", 224.432, 52.32],
  ["M9", 224.432, 58.32],
  ["M9", 224.432, 64.32],
  ["M9", 229.832, 52.32],
  ["M9", 229.832, 58.32],
  ["M9", 229.832, 64.32],
  ["M9", 235.232, 52.32],
  ["M9", 235.232, 58.32],
  ["M9", 235.232, 64.32],
  ["M9", 310.832, 52.32],
  ["M9", 310.832, 58.32],
  ["M9", 310.832, 64.32],
  ["M9", 316.232, 52.32],
  ["M9", 316.232, 58.32],
  ["M9", 316.232, 64.32],
  ["M9", 321.632, 52.32],
  ["M9", 321.632, 58.32],
  ["M9", 321.632, 64.32],
  ["M9", 397.232, 52.32],
  ["M9", 397.232, 58.32],
  ["M9", 397.232, 64.32],
  ["M9", 402.632, 52.32],
  ["M9", 402.632, 58.32],
  ["M9", 402.632, 64.32],
  ["M9", 408.032, 52.32],
  ["M9", 408.032, 58.32],
  ["M9", 408.032, 64.32],
  ["M9", 483.632, 52.32],
  ["M9", 483.632, 58.32],
  ["M9", 483.632, 64.32],
  ["M9", 489.032, 52.32],
  ["M9", 489.032, 58.32],
  ["M9", 489.032, 64.32],
  ["M9", 494.432, 52.32],
  ["M9", 494.432, 58.32],
  ["M9", 494.432, 64.32],
  ["M9", 570.032, 52.32],
  ["M9", 570.032, 58.32],
  ["M9", 570.032, 64.32],
  ["M9", 575.432, 52.32],
  ["M9", 575.432, 58.32],
  ["M9", 575.432, 64.32],
  ["M9", 580.832, 52.32],
  ["M9", 580.832, 58.32],
  ["M9", 580.832, 64.32],
  ["M9", 656.432, 52.32],
  ["M9", 656.432, 58.32],
  ["M9", 656.432, 64.32],
  ["M9", 661.832, 52.32],
  ["M9", 661.832, 58.32],
  ["M9", 661.832, 64.32],
  ["M9", 667.232, 52.32],
  ["M9", 667.232, 58.32],
  ["M9", 667.232, 64.32],
  ["M9", 8.432, 95.52],
  ["M9", 8.432, 101.52],
  ["M9", 8.432, 107.52],
  ["M9", 13.832, 95.52],
  ["M9", 13.832, 101.52],
  ["M9", 13.832, 107.52],
  ["M9", 19.232, 95.52],
  ["M9", 19.232, 101.52],
  ["M9", 19.232, 107.52],
  ["M9", 94.832, 95.52],
  ["M9", 94.832, 101.52],
  ["M9", 94.832, 107.52],
  ["M9", 100.232, 95.52],
  ["M9", 100.232, 101.52],
  ["M9", 100.232, 107.52],
  ["M9", 105.632, 95.52],
  ["M9", 105.632, 101.52],
  ["M9", 105.632, 107.52],
  ["M9", 181.232, 95.52],
  ["M9", 181.232, 101.52],
  ["M9", 181.232, 107.52],
  ["M9", 186.632, 95.52],
  ["M9", 186.632, 101.52],
  ["M9", 186.632, 107.52],
  ["M9", 192.032, 95.52],
  ["M9", 192.032, 101.52],
  ["M9", 192.032, 107.52],
  ["M9", 267.632, 95.52],
  ["M9", 267.632, 101.52],
  ["M9", 267.632, 107.52],
  ["M9", 273.032, 95.52],
  ["M9", 273.032, 101.52],
  ["M9", 273.032, 107.52],
  ["M9", 278.432, 95.52],
  ["M9", 278.432, 101.52],
  ["M9", 278.432, 107.52],
  ["M9", 354.032, 95.52],
  ["M9", 354.032, 101.52],
  ["M9", 354.032, 107.52],
  ["M9", 359.432, 95.52],
  ["M9", 359.432, 101.52],
  ["M9", 359.432, 107.52],
  ["M9", 364.832, 95.52],
  ["M9", 364.832, 101.52],
  ["M9", 364.832, 107.52],
  ["M9", 440.432, 95.52],
  ["M9", 440.432, 101.52],
  ["M9", 440.432, 107.52],
  ["M9", 445.832, 95.52],
  ["M9", 445.832, 101.52],
  ["M9", 445.832, 107.52],
  ["M9", 451.232, 95.52],
  ["M9", 451.232, 101.52],
  ["M9", 451.232, 107.52],
  ["M9", 526.832, 95.52],
  ["M9", 526.832, 101.52],
  ["M9", 526.832, 107.52],
  ["M9", 532.232, 95.52],
  ["M9", 532.232, 101.52],
  ["M9", 532.232, 107.52],
  ["M9", 537.632, 95.52],
  ["M9", 537.632, 101.52],
  ["M9", 537.632, 107.52],
  ["M9", 613.232, 95.52],
  ["M9", 613.232, 101.52],
  ["M9", 613.232, 107.52],
  ["M9", 618.632, 95.52],
  ["M9", 618.632, 101.52],
  ["M9", 618.632, 107.52],
  ["M9", 624.032, 95.52],
  ["M9", 624.032, 101.52],
  ["M9", 624.032, 107.52],
  ["M9", 699.632, 95.52],
  ["M9", 699.632, 101.52],
  ["M9", 699.632, 107.52],
  ["M9", 705.032, 95.52],
  ["M9", 705.032, 101.52],
  ["M9", 705.032, 107.52],
  ["M9", 710.432, 95.52],
  ["M9", 710.432, 101.52],
  ["M9", 710.432, 107.52],
  ["M9", 51.632, 138.72],
  ["M9", 51.632, 144.72],
  ["M9", 51.632, 150.72],
  ["M9", 57.032, 138.72],
  ["M9", 57.032, 144.72],
  ["M9", 57.032, 150.72],
  ["M9", 62.432, 138.72],
  ["M9", 62.432, 144.72],
  ["M9", 62.432, 150.72],
  ["M9", 138.032, 138.72],
  ["M9", 138.032, 144.72],
  ["M9", 138.032, 150.72],
  ["M9", 143.432, 138.72],
  ["M9", 143.432, 144.72],
  ["M9", 143.432, 150.72],
  ["M9", 148.832, 138.72],
  ["M9", 148.832, 144.72],
  ["M9", 148.832, 150.72],
  ["M9", 224.432, 138.72],
  ["M9", 224.432, 144.72],
  ["M9", 224.432, 150.72],
  ["M9", 229.832, 138.72],
  ["M9", 229.832, 144.72],
  ["M9", 229.832, 150.72],
  ["M9", 235.232, 138.72],
  ["M9", 235.232, 144.72],
  ["M9", 235.232, 150.72],
  ["M9", 310.832, 138.72],
  ["M9", 310.832, 144.72],
  ["M9", 310.832, 150.72],
  ["M9", 316.232, 138.72],
  ["M9", 316.232, 144.72],
  ["M9", 316.232, 150.72],
  ["M9", 321.632, 138.72],
  ["M9", 321.632, 144.72],
  ["M9", 321.632, 150.72],
  ["M9", 397.232, 138.72],
  ["M9", 397.232, 144.72],
  ["M9", 397.232, 150.72],
  ["M9", 402.632, 138.72],
  ["M9", 402.632, 144.72],
  ["M9", 402.632, 150.72],
  ["M9", 408.032, 138.72],
  ["M9", 408.032, 144.72],
  ["M9", 408.032, 150.72],
  ["M9", 483.632, 138.72],
  ["M9", 483.632, 144.72],
  ["M9", 483.632, 150.72],
  ["M9", 489.032, 138.72],
  ["M9", 489.032, 144.72],
  ["M9", 489.032, 150.72],
  ["M9", 494.432, 138.72],
  ["M9", 494.432, 144.72],
  ["M9", 494.432, 150.72],
  ["M9", 570.032, 138.72],
  ["M9", 570.032, 144.72],
  ["M9", 570.032, 150.72],
  ["M9", 575.432, 138.72],
  ["M9", 575.432, 144.72],
  ["M9", 575.432, 150.72],
  ["M9", 580.832, 138.72],
  ["M9", 580.832, 144.72],
  ["M9", 580.832, 150.72],
  ["M9", 656.432, 138.72],
  ["M9", 656.432, 144.72],
  ["M9", 656.432, 150.72],
  ["M9", 661.832, 138.72],
  ["M9", 661.832, 144.72],
  ["M9", 661.832, 150.72],
  ["M9", 667.232, 138.72],
  ["M9", 667.232, 144.72],
  ["M9", 667.232, 150.72]
]
sources.VSS = [
  ["M9", 54.432, 9.12],
  ["M9", 54.432, 15.12],
  ["M9", 54.432, 21.12],
  ["M9", 59.832, 9.12],
  ["M9", 59.832, 15.12],
  ["M9", 59.832, 21.12],
  ["M9", 65.232, 9.12],
  ["M9", 65.232, 15.12],
  ["M9", 65.232, 21.12],
  ["M9", 140.832, 9.12],
  ["M9", 140.832, 15.12],
  ["M9", 140.832, 21.12],
  ["M9", 146.232, 9.12],
  ["M9", 146.232, 15.12],
  ["M9", 146.232, 21.12],
  ["M9", 151.632, 9.12],
  ["M9", 151.632, 15.12],
  ["M9", 151.632, 21.12],
  ["M9", 227.232, 9.12],
  ["M9", 227.232, 15.12],
  ["M9", 227.232, 21.12],
  ["M9", 232.632, 9.12],
  ["M9", 232.632, 15.12],
  ["M9", 232.632, 21.12],
  ["M9", 238.032, 9.12],
  ["M9", 238.032, 15.12],
  ["M9", 238.032, 21.12],
  ["M9", 313.632, 9.12],
  ["M9", 313.632, 15.12],
  ["M9", 313.632, 21.12],
  ["M9", 319.032, 9.12],
  ["M9", 319.032, 15.12],
  ["M9", 319.032, 21.12],
  ["M9", 324.432, 9.12],
  ["M9", 324.432, 15.12],
  ["M9", 324.432, 21.12],
  ["M9", 400.032, 9.12],
  ["M9", 400.032, 15.12],
  ["M9", 400.032, 21.12],
  ["M9", 405.432, 9.12],
  ["M9", 405.432, 15.12],
  ["M9", 405.432, 21.12],
  ["M9", 410.832, 9.12],
  ["M9", 410.832, 15.12],
  ["M9", 410.832, 21.12],
  ["M9", 486.432, 9.12],
  ["M9", 486.432, 15.12],
  ["M9", 486.432, 21.12],
  ["M9", 491.832, 9.12],
  ["M9", 491.832, 15.12],
  ["M9", 491.832, 21.12],
  ["M9", 497.232, 9.12],
  ["M9", 497.232, 15.12],
  ["M9", 497.232, 21.12],
  ["M9", 572.832, 9.12],
  ["M9", 572.832, 15.12],
  ["M9", 572.832, 21.12],
  ["M9", 578.232, 9.12],
  ["M9", 578.232, 15.12],
  ["M9", 578.232, 21.12],
  ["M9", 583.632, 9.12],
  ["M9", 583.632, 15.12],
  ["M9", 583.632, 21.12],
  ["M9", 659.232, 9.12],
  ["M9", 659.232, 15.12],
  ["M9", 659.232, 21.12],
  ["M9", 664.632, 9.12],
  ["M9", 664.632, 15.12],
  ["M9", 664.632, 21.12],
  ["M9", 670.032, 9.12],
  ["M9", 670.032, 15.12],
  ["M9", 670.032, 21.12],
  ["M9", 11.232, 52.32],
  ["M9", 11.232, 58.32],
  ["M9", 11.232, 64.32],
  ["M9", 16.632, 52.32],
  ["M9", 16.632, 58.32],
  ["M9", 16.632, 64.32],
  ["M9", 22.032, 52.32],
  ["M9", 22.032, 58.32],
  ["M9", 22.032, 64.32],
  ["M9", 97.632, 52.32],
  ["M9", 97.632, 58.32],
  ["M9", 97.632, 64.32],
  ["M9", 103.032, 52.32],
  ["M9", 103.032, 58.32],
  ["M9", 103.032, 64.32],
  ["M9", 108.432, 52.32],
  ["M9", 108.432, 58.32],
  ["M9", 108.432, 64.32],
  ["M9", 184.032, 52.32],
  ["M9", 184.032, 58.32],
  ["M9", 184.032, 64.32],
  ["M9", 189.432, 52.32],
  ["M9", 189.432, 58.32],
  ["M9", 189.432, 64.32],
  ["M9", 194.832, 52.32],
  ["M9", 194.832, 58.32],
  ["M9", 194.832, 64.32],
  ["M9", 270.432, 52.32],
  ["M9", 270.432, 58.32],
  ["M9", 270.432, 64.32],
  ["M9", 275.832, 52.32],
  ["M9", 275.832, 58.32],
  ["M9", 275.832, 64.32],
  ["M9", 281.232, 52.32],
  ["M9", 281.232, 58.32],
  ["M9", 281.232, 64.32],
  ["M9", 356.832, 52.32],
  ["M9", 356.832, 58.32],
  ["M9", 356.832, 64.32],
  ["M9", 362.232, 52.32],
  ["M9", 362.232, 58.32],
  ["M9", 362.232, 64.32],
  ["M9", 367.632, 52.32],
  ["M9", 367.632, 58.32],
  ["M9", 367.632, 64.32],
  ["M9", 443.232, 52.32],
  ["M9", 443.232, 58.32],
  ["M9", 443.232, 64.32],
  ["M9", 448.632, 52.32],
  ["M9", 448.632, 58.32],
  ["M9", 448.632, 64.32],
  ["M9", 454.032, 52.32],
  ["M9", 454.032, 58.32],
  ["M9", 454.032, 64.32],
  ["M9", 529.632, 52.32],
  ["M9", 529.632, 58.32],
  ["M9", 529.632, 64.32],
  ["M9", 535.032, 52.32],
  ["M9", 535.032, 58.32],
  ["M9", 535.032, 64.32],
  ["M9", 540.432, 52.32],
  ["M9", 540.432, 58.32],
  ["M9", 540.432, 64.32],
  ["M9", 616.032, 52.32],
  ["M9", 616.032, 58.32],
  ["M9", 616.032, 64.32],
  ["M9", 621.432, 52.32],
  ["M9", 621.432, 58.32],
  ["M9", 621.432, 64.32],
  ["M9", 626.832, 52.32],
  ["M9", 626.832, 58.32],
  ["M9", 626.832, 64.32],
  ["M9", 702.432, 52.32],
  ["M9", 702.432, 58.32],
  ["M9", 702.432, 64.32],
  ["M9", 707.832, 52.32],
  ["M9", 707.832, 58.32],
  ["M9", 707.832, 64.32],
  ["M9", 713.232, 52.32],
  ["M9", 713.232, 58.32],
  ["M9", 713.232, 64.32],
  ["M9", 54.432, 95.52],
  ["M9", 54.432, 101.52],
  ["M9", 54.432, 107.52],
  ["M9", 59.832, 95.52],
  ["M9", 59.832, 101.52],
  ["M9", 59.832, 107.52],
  ["M9", 65.232, 95.52],
  ["M9", 65.232, 101.52],
  ["M9", 65.232, 107.52],
  ["M9", 140.832, 95.52],
  ["M9", 140.832, 101.52],
  ["M9", 140.832, 107.52],
  ["M9", 146.232, 95.52],
  ["M9", 146.232, 101.52],
  ["M9", 146.232, 107.52],
  ["M9", 151.632, 95.52],
  ["M9", 151.632, 101.52],
  ["M9", 151.632, 107.52],
  ["M9", 227.232, 95.52],
  ["M9", 227.232, 101.52],
  ["M9", 227.232, 107.52],
  ["M9", 232.632, 95.52],
  ["M9", 232.632, 101.52],
  ["M9", 232.632, 107.52],
  ["M9", 238.032, 95.52],
  ["M9", 238.032, 101.52],
  ["M9", 238.032, 107.52],
  ["M9", 313.632, 95.52],
  ["M9", 313.632, 101.52],
  ["M9", 313.632, 107.52],
  ["M9", 319.032, 95.52],
  ["M9", 319.032, 101.52],
  ["M9", 319.032, 107.52],
  ["M9", 324.432, 95.52],
  ["M9", 324.432, 101.52],
  ["M9", 324.432, 107.52],
  ["M9", 400.032, 95.52],
  ["M9", 400.032, 101.52],
  ["M9", 400.032, 107.52],
  ["M9", 405.432, 95.52],
  ["M9", 405.432, 101.52],
  ["M9", 405.432, 107.52],
  ["M9", 410.832, 95.52],
  ["M9", 410.832, 101.52],
  ["M9", 410.832, 107.52],
  ["M9", 486.432, 95.52],
  ["M9", 486.432, 101.52],
  ["M9", 486.432, 107.52],
  ["M9", 491.832, 95.52],
  ["M9", 491.832, 101.52],
  ["M9", 491.832, 107.52],
  ["M9", 497.232, 95.52],
  ["M9", 497.232, 101.52],
  ["M9", 497.232, 107.52],
  ["M9", 572.832, 95.52],
  ["M9", 572.832, 101.52],
  ["M9", 572.832, 107.52],
  ["M9", 578.232, 95.52],
  ["M9", 578.232, 101.52],
  ["M9", 578.232, 107.52],
  ["M9", 583.632, 95.52],
  ["M9", 583.632, 101.52],
  ["M9", 583.632, 107.52],
  ["M9", 659.232, 95.52],
  ["M9", 659.232, 101.52],
  ["M9", 659.232, 107.52],
  ["M9", 664.632, 95.52],
  ["M9", 664.632, 101.52],
  ["M9", 664.632, 107.52],
  ["M9", 670.032, 95.52],
  ["M9", 670.032, 101.52],
  ["M9", 670.032, 107.52],
  ["M9", 11.232, 138.72],
  ["M9", 11.232, 144.72],
  ["M9", 11.232, 150.72],
  ["M9", 16.632, 138.72],
  ["M9", 16.632, 144.72],
  ["M9", 16.632, 150.72],
  ["M9", 22.032, 138.72],
  ["M9", 22.032, 144.72],
  ["M9", 22.032, 150.72],
  ["M9", 97.632, 138.72],
  ["M9", 97.632, 144.72],
  ["M9", 97.632, 150.72],
  ["M9", 103.032, 138.72],
  ["M9", 103.032, 144.72],
  ["M9", 103.032, 150.72],
  ["M9", 108.432, 138.72],
  ["M9", 108.432, 144.72],
  ["M9", 108.432, 150.72],
  ["M9", 184.032, 138.72],
  ["M9", 184.032, 144.72],
  ["M9", 184.032, 150.72],
  ["M9", 189.432, 138.72],
  ["M9", 189.432, 144.72],
  ["M9", 189.432, 150.72],
  ["M9", 194.832, 138.72],
  ["M9", 194.832, 144.72],
  ["M9", 194.832, 150.72],
  ["M9", 270.432, 138.72],
  ["M9", 270.432, 144.72],
  ["M9", 270.432, 150.72],
  ["M9", 275.832, 138.72],
  ["M9", 275.832, 144.72],
  ["M9", 275.832, 150.72],
  ["M9", 281.232, 138.72],
  ["M9", 281.232, 144.72],
  ["M9", 281.232, 150.72],
  ["M9", 356.832, 138.72],
  ["M9", 356.832, 144.72],
  ["M9", 356.832, 150.72],
  ["M9", 362.232, 138.72],
  ["M9", 362.232, 144.72],
  ["M9", 362.232, 150.72],
  ["M9", 367.632, 138.72],
  ["M9", 367.632, 144.72],
  ["M9", 367.632, 150.72],
  ["M9", 443.232, 138.72],
  ["M9", 443.232, 144.72],
  ["M9", 443.232, 150.72],
  ["M9", 448.632, 138.72],
  ["M9", 448.632, 144.72],
  ["M9", 448.632, 150.72],
  ["M9", 454.032, 138.72],
  ["M9", 454.032, 144.72],
  ["M9", 454.032, 150.72],
  ["M9", 529.632, 138.72],
  ["M9", 529.632, 144.72],
  ["M9", 529.632, 150.72],
  ["M9", 535.032, 138.72],
  ["M9", 535.032, 144.72],
  ["M9", 535.032, 150.72],
  ["M9", 540.432, 138.72],
  ["M9", 540.432, 144.72],
  ["M9", 540.432, 150.72],
  ["M9", 616.032, 138.72],
  ["M9", 616.032, 144.72],
  ["M9", 616.032, 150.72],
  ["M9", 621.432, 138.72],
  ["M9", 621.432, 144.72],
  ["M9", 621.432, 150.72],
  ["M9", 626.832, 138.72],
  ["M9", 626.832, 144.72],
  ["M9", 626.832, 150.72],
  ["M9", 702.432, 138.72],
  ["M9", 702.432, 144.72],
  ["M9", 702.432, 150.72],
  ["M9", 707.832, 138.72],
  ["M9", 707.832, 144.72],
  ["M9", 707.832, 150.72],
  ["M9", 713.232, 138.72],
  ["M9", 713.232, 144.72],
  ["M9", 713.232, 150.72]
]

# Ports that the specification's limits leave to the implementation. The test
# pins are static in func and mbist and get the master port's budget, but the
# scan ports keep the slices' 0.2 ns, since the top's western chains end over
# 500 um from their pins on the east edge. The resets are asynchronous and
# bounded by a maximum delay.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*_mode"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "mbist_en"
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*clk"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# CLOCK-DOMAIN CROSSINGS
# The top's own crossings: the reset synchronizers and the ring top node's
# handshakes and status word. Crossings inside the slices are judged at the
# slice's level.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.sync_rst_n"]
reason = "core reset pin into its synchronizer, asserted at once and released on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.meta", "u_cfg_reset_sync.sync_rst_n"]
reason = "ring reset pin into its synchronizer, asserted at once and released on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_top_node.start_acknowledge", "u_ring_top_node.start_request", "u_ring_top_node.u_status_cdc.acknowledge", "u_ring_top_node.u_status_cdc.request", "u_ring_top_node.u_status_cdc.ping", "u_ring_top_node.u_status_cdc.echo"]
reason = "four-phase request and acknowledge levels of the BIST start and the status word, and the status word's settling ping and echo, each through sync_2ff"

# The slices' chains enter at the east edge. Their scan inputs carry shift
# data alone, so func and mbist time no setup on them, which leaves them
# asynchronous to the crossing search.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "shift data alone: scan_en is low in func and mbist, so no flop of a slice takes its scan inputs, and only the shift mode times them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top_node.u_status_cdc.held_word"]
to = ["u_ring_top_node.u_status_cdc.dst_word"]
reason = "the BIST status word is held from before the request rises until the ring side has captured it, through a core reset too, and the ring side loads it only on the synchronized request"
