# Compositor top-level sign-off settings shared by the base and ECO layouts

include = "signoff/compositor.limits.toml"

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan enable budget
# scan_en is budgeted against clk and pclk in shift. Its paths to the other clock's registers fall under the
# 909 ps bound between the clocks, and the longest flat path leaves the port 10 ps (the specification's
# section Test).
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.010]

[[mode]]
name = "func"
sdc = ["constraints/compositor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compositor_shift.sdc"]

# Plane decoder partitions
[[macro]]
name = "plane_decoder"
lef = "build/plane_decoder/views/plane_decoder.lef"
gds = "build/plane_decoder/final.gds"
lib = { slow = "build/plane_decoder/views/plane_decoder_ss.lib", typical = "build/plane_decoder/views/plane_decoder_tt.lib", fast = "build/plane_decoder/views/plane_decoder_ff.lib" }

# Line banks inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Return buffer
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# APB crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.write_gray", "u_request_fifo.read_gray", "u_response_path.held_tag", "u_crossing_reset.pclk_in_reset", "u_crossing_reset.clk_ready", "u_irq_event_crossing.toggle"]
reason = "the request FIFO's Gray pointers, the response tag, the crossing reset handshake, the core-ready flag and the interrupt toggles each pass through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.entry*", "u_response_path.held_data", "u_response_path.held_error"]
reason = "a request FIFO word is read only below the synchronized write pointer, and the response data and error are held until the synchronized response tag matches"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both reset pins assert asynchronously and release through a reset synchronizer in each domain, the crossing's reset request included"

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, the chains are stitched by place after global placement, and every link is rebuilt by clock-gate group after the clock tree"

# Supply bumps
# Each rail has a bump every 50 um in both directions on its own M9 straps (VDD at x = 25 + 50i um, VSS at
# x = 50 + 50i um, rows at y = 25 + 50j um). A bump feeds its strap over the width of its 16 um pad, so each
# bump is three points along the strap.
[power]
sources.VDD = [
  ["M9", 25.0, 19.0], ["M9", 25.0, 25.0], ["M9", 25.0, 31.0],
  ["M9", 75.0, 19.0], ["M9", 75.0, 25.0], ["M9", 75.0, 31.0],
  ["M9", 125.0, 19.0], ["M9", 125.0, 25.0], ["M9", 125.0, 31.0],
  ["M9", 175.0, 19.0], ["M9", 175.0, 25.0], ["M9", 175.0, 31.0],
  ["M9", 225.0, 19.0], ["M9", 225.0, 25.0], ["M9", 225.0, 31.0],
  ["M9", 275.0, 19.0], ["M9", 275.0, 25.0], ["M9", 275.0, 31.0],
  ["M9", 325.0, 19.0], ["M9", 325.0, 25.0], ["M9", 325.0, 31.0],
  ["M9", 375.0, 19.0], ["M9", 375.0, 25.0], ["M9", 375.0, 31.0],
  ["M9", 425.0, 19.0], ["M9", 425.0, 25.0], ["M9", 425.0, 31.0],
  ["M9", 475.0, 19.0], ["M9", 475.0, 25.0], ["M9", 475.0, 31.0],
  ["M9", 525.0, 19.0], ["M9", 525.0, 25.0], ["M9", 525.0, 31.0],
  ["M9", 575.0, 19.0], ["M9", 575.0, 25.0], ["M9", 575.0, 31.0],
  ["M9", 625.0, 19.0], ["M9", 625.0, 25.0], ["M9", 625.0, 31.0],
  ["M9", 25.0, 69.0], ["M9", 25.0, 75.0], ["M9", 25.0, 81.0],
  ["M9", 75.0, 69.0], ["M9", 75.0, 75.0], ["M9", 75.0, 81.0],
  ["M9", 125.0, 69.0], ["M9", 125.0, 75.0], ["M9", 125.0, 81.0],
  ["M9", 175.0, 69.0], ["M9", 175.0, 75.0], ["M9", 175.0, 81.0],
  ["M9", 225.0, 69.0], ["M9", 225.0, 75.0], ["M9", 225.0, 81.0],
  ["M9", 275.0, 69.0], ["M9", 275.0, 75.0], ["M9", 275.0, 81.0],
  ["M9", 325.0, 69.0], ["M9", 325.0, 75.0], ["M9", 325.0, 81.0],
  ["M9", 375.0, 69.0], ["M9", 375.0, 75.0], ["M9", 375.0, 81.0],
  ["M9", 425.0, 69.0], ["M9", 425.0, 75.0], ["M9", 425.0, 81.0],
  ["M9", 475.0, 69.0], ["M9", 475.0, 75.0], ["M9", 475.0, 81.0],
  ["M9", 525.0, 69.0], ["M9", 525.0, 75.0], ["M9", 525.0, 81.0],
  ["M9", 575.0, 69.0], ["M9", 575.0, 75.0], ["M9", 575.0, 81.0],
  ["M9", 625.0, 69.0], ["M9", 625.0, 75.0], ["M9", 625.0, 81.0],
  ["M9", 25.0, 119.0], ["M9", 25.0, 125.0], ["M9", 25.0, 131.0],
  ["M9", 75.0, 119.0], ["M9", 75.0, 125.0], ["M9", 75.0, 131.0],
  ["M9", 125.0, 119.0], ["M9", 125.0, 125.0], ["M9", 125.0, 131.0],
  ["M9", 175.0, 119.0], ["M9", 175.0, 125.0], ["M9", 175.0, 131.0],
  ["M9", 225.0, 119.0], ["M9", 225.0, 125.0], ["M9", 225.0, 131.0],
  ["M9", 275.0, 119.0], ["M9", 275.0, 125.0], ["M9", 275.0, 131.0],
  ["M9", 325.0, 119.0], ["M9", 325.0, 125.0], ["M9", 325.0, 131.0],
  ["M9", 375.0, 119.0], ["M9", 375.0, 125.0], ["M9", 375.0, 131.0],
  ["M9", 425.0, 119.0], ["M9", 425.0, 125.0], ["M9", 425.0, 131.0],
  ["M9", 475.0, 119.0], ["M9", 475.0, 125.0], ["M9", 475.0, 131.0],
  ["M9", 525.0, 119.0], ["M9", 525.0, 125.0], ["M9", 525.0, 131.0],
  ["M9", 575.0, 119.0], ["M9", 575.0, 125.0], ["M9", 575.0, 131.0],
  ["M9", 625.0, 119.0], ["M9", 625.0, 125.0], ["M9", 625.0, 131.0],
  ["M9", 25.0, 169.0], ["M9", 25.0, 175.0], ["M9", 25.0, 181.0],
  ["M9", 75.0, 169.0], ["M9", 75.0, 175.0], ["M9", 75.0, 181.0],
  ["M9", 125.0, 169.0], ["M9", 125.0, 175.0], ["M9", 125.0, 181.0],
  ["M9", 175.0, 169.0], ["M9", 175.0, 175.0], ["M9", 175.0, 181.0],
  ["M9", 225.0, 169.0], ["M9", 225.0, 175.0], ["M9", 225.0, 181.0],
  ["M9", 275.0, 169.0], ["M9", 275.0, 175.0], ["M9", 275.0, 181.0],
  ["M9", 325.0, 169.0], ["M9", 325.0, 175.0], ["M9", 325.0, 181.0],
  ["M9", 375.0, 169.0], ["M9", 375.0, 175.0], ["M9", 375.0, 181.0],
  ["M9", 425.0, 169.0], ["M9", 425.0, 175.0], ["M9", 425.0, 181.0],
  ["M9", 475.0, 169.0], ["M9", 475.0, 175.0], ["M9", 475.0, 181.0],
  ["M9", 525.0, 169.0], ["M9", 525.0, 175.0], ["M9", 525.0, 181.0],
  ["M9", 575.0, 169.0], ["M9", 575.0, 175.0], ["M9", 575.0, 181.0],
  ["M9", 625.0, 169.0], ["M9", 625.0, 175.0], ["M9", 625.0, 181.0],
  ["M9", 25.0, 219.0], ["M9", 25.0, 225.0], ["M9", 25.0, 231.0],
  ["M9", 75.0, 219.0], ["M9", 75.0, 225.0], ["M9", 75.0, 231.0],
  ["M9", 125.0, 219.0], ["M9", 125.0, 225.0], ["M9", 125.0, 231.0],
  ["M9", 175.0, 219.0], ["M9", 175.0, 225.0], ["M9", 175.0, 231.0],
  ["M9", 225.0, 219.0], ["M9", 225.0, 225.0], ["M9", 225.0, 231.0],
  ["M9", 275.0, 219.0], ["M9", 275.0, 225.0], ["M9", 275.0, 231.0],
  ["M9", 325.0, 219.0], ["M9", 325.0, 225.0], ["M9", 325.0, 231.0],
  ["M9", 375.0, 219.0], ["M9", 375.0, 225.0], ["M9", 375.0, 231.0],
  ["M9", 425.0, 219.0], ["M9", 425.0, 225.0], ["M9", 425.0, 231.0],
  ["M9", 475.0, 219.0], ["M9", 475.0, 225.0], ["M9", 475.0, 231.0],
  ["M9", 525.0, 219.0], ["M9", 525.0, 225.0], ["M9", 525.0, 231.0],
  ["M9", 575.0, 219.0], ["M9", 575.0, 225.0], ["M9", 575.0, 231.0],
  ["M9", 625.0, 219.0], ["M9", 625.0, 225.0], ["M9", 625.0, 231.0],
]
sources.VSS = [
  ["M9", 50.0, 19.0], ["M9", 50.0, 25.0], ["M9", 50.0, 31.0],
  ["M9", 100.0, 19.0], ["M9", 100.0, 25.0], ["M9", 100.0, 31.0],
  ["M9", 150.0, 19.0], ["M9", 150.0, 25.0], ["M9", 150.0, 31.0],
  ["M9", 200.0, 19.0], ["M9", 200.0, 25.0], ["M9", 200.0, 31.0],
  ["M9", 250.0, 19.0], ["M9", 250.0, 25.0], ["M9", 250.0, 31.0],
  ["M9", 300.0, 19.0], ["M9", 300.0, 25.0], ["M9", 300.0, 31.0],
  ["M9", 350.0, 19.0], ["M9", 350.0, 25.0], ["M9", 350.0, 31.0],
  ["M9", 400.0, 19.0], ["M9", 400.0, 25.0], ["M9", 400.0, 31.0],
  ["M9", 450.0, 19.0], ["M9", 450.0, 25.0], ["M9", 450.0, 31.0],
  ["M9", 500.0, 19.0], ["M9", 500.0, 25.0], ["M9", 500.0, 31.0],
  ["M9", 550.0, 19.0], ["M9", 550.0, 25.0], ["M9", 550.0, 31.0],
  ["M9", 600.0, 19.0], ["M9", 600.0, 25.0], ["M9", 600.0, 31.0],
  ["M9", 50.0, 69.0], ["M9", 50.0, 75.0], ["M9", 50.0, 81.0],
  ["M9", 100.0, 69.0], ["M9", 100.0, 75.0], ["M9", 100.0, 81.0],
  ["M9", 150.0, 69.0], ["M9", 150.0, 75.0], ["M9", 150.0, 81.0],
  ["M9", 200.0, 69.0], ["M9", 200.0, 75.0], ["M9", 200.0, 81.0],
  ["M9", 250.0, 69.0], ["M9", 250.0, 75.0], ["M9", 250.0, 81.0],
  ["M9", 300.0, 69.0], ["M9", 300.0, 75.0], ["M9", 300.0, 81.0],
  ["M9", 350.0, 69.0], ["M9", 350.0, 75.0], ["M9", 350.0, 81.0],
  ["M9", 400.0, 69.0], ["M9", 400.0, 75.0], ["M9", 400.0, 81.0],
  ["M9", 450.0, 69.0], ["M9", 450.0, 75.0], ["M9", 450.0, 81.0],
  ["M9", 500.0, 69.0], ["M9", 500.0, 75.0], ["M9", 500.0, 81.0],
  ["M9", 550.0, 69.0], ["M9", 550.0, 75.0], ["M9", 550.0, 81.0],
  ["M9", 600.0, 69.0], ["M9", 600.0, 75.0], ["M9", 600.0, 81.0],
  ["M9", 50.0, 119.0], ["M9", 50.0, 125.0], ["M9", 50.0, 131.0],
  ["M9", 100.0, 119.0], ["M9", 100.0, 125.0], ["M9", 100.0, 131.0],
  ["M9", 150.0, 119.0], ["M9", 150.0, 125.0], ["M9", 150.0, 131.0],
  ["M9", 200.0, 119.0], ["M9", 200.0, 125.0], ["M9", 200.0, 131.0],
  ["M9", 250.0, 119.0], ["M9", 250.0, 125.0], ["M9", 250.0, 131.0],
  ["M9", 300.0, 119.0], ["M9", 300.0, 125.0], ["M9", 300.0, 131.0],
  ["M9", 350.0, 119.0], ["M9", 350.0, 125.0], ["M9", 350.0, 131.0],
  ["M9", 400.0, 119.0], ["M9", 400.0, 125.0], ["M9", 400.0, 131.0],
  ["M9", 450.0, 119.0], ["M9", 450.0, 125.0], ["M9", 450.0, 131.0],
  ["M9", 500.0, 119.0], ["M9", 500.0, 125.0], ["M9", 500.0, 131.0],
  ["M9", 550.0, 119.0], ["M9", 550.0, 125.0], ["M9", 550.0, 131.0],
  ["M9", 600.0, 119.0], ["M9", 600.0, 125.0], ["M9", 600.0, 131.0],
  ["M9", 50.0, 169.0], ["M9", 50.0, 175.0], ["M9", 50.0, 181.0],
  ["M9", 100.0, 169.0], ["M9", 100.0, 175.0], ["M9", 100.0, 181.0],
  ["M9", 150.0, 169.0], ["M9", 150.0, 175.0], ["M9", 150.0, 181.0],
  ["M9", 200.0, 169.0], ["M9", 200.0, 175.0], ["M9", 200.0, 181.0],
  ["M9", 250.0, 169.0], ["M9", 250.0, 175.0], ["M9", 250.0, 181.0],
  ["M9", 300.0, 169.0], ["M9", 300.0, 175.0], ["M9", 300.0, 181.0],
  ["M9", 350.0, 169.0], ["M9", 350.0, 175.0], ["M9", 350.0, 181.0],
  ["M9", 400.0, 169.0], ["M9", 400.0, 175.0], ["M9", 400.0, 181.0],
  ["M9", 450.0, 169.0], ["M9", 450.0, 175.0], ["M9", 450.0, 181.0],
  ["M9", 500.0, 169.0], ["M9", 500.0, 175.0], ["M9", 500.0, 181.0],
  ["M9", 550.0, 169.0], ["M9", 550.0, 175.0], ["M9", 550.0, 181.0],
  ["M9", 600.0, 169.0], ["M9", 600.0, 175.0], ["M9", 600.0, 181.0],
  ["M9", 50.0, 219.0], ["M9", 50.0, 225.0], ["M9", 50.0, 231.0],
  ["M9", 100.0, 219.0], ["M9", 100.0, 225.0], ["M9", 100.0, 231.0],
  ["M9", 150.0, 219.0], ["M9", 150.0, 225.0], ["M9", 150.0, 231.0],
  ["M9", 200.0, 219.0], ["M9", 200.0, 225.0], ["M9", 200.0, 231.0],
  ["M9", 250.0, 219.0], ["M9", 250.0, 225.0], ["M9", 250.0, 231.0],
  ["M9", 300.0, 219.0], ["M9", 300.0, 225.0], ["M9", 300.0, 231.0],
  ["M9", 350.0, 219.0], ["M9", 350.0, 225.0], ["M9", 350.0, 231.0],
  ["M9", 400.0, 219.0], ["M9", 400.0, 225.0], ["M9", 400.0, 231.0],
  ["M9", 450.0, 219.0], ["M9", 450.0, 225.0], ["M9", 450.0, 231.0],
  ["M9", 500.0, 219.0], ["M9", 500.0, 225.0], ["M9", 500.0, 231.0],
  ["M9", 550.0, 219.0], ["M9", 550.0, 225.0], ["M9", 550.0, 231.0],
  ["M9", 600.0, 219.0], ["M9", 600.0, 225.0], ["M9", 600.0, 231.0],
]

# Power at the workload
# The bench's workload at TT, with each partition's own power and the 6 mW that the specification's
# register-file figure adds for the return buffer.
[[goal]]
figure = "power_mw"
max = 210
