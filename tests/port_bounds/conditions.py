# Port bound statements under test
# Each rate row is one row of the table of pixel rates (Sagebrush-LM interface, Pixel stream). A floor of
# None stands for one pixel a cycle, so every run in that row must have no cycle without a pixel.

RATE_ROWS = [
    # name, content, first width, last width, latency, floor in pixels per thousand cycles
    ("raw_130", "raw", 97, 1024, 130, None),
    ("raw_150", "raw", 200, 1024, 150, None),
    ("raw_160", "raw", 329, 1024, 160, None),
    ("raw_170", "raw", 329, 1024, 170, 990.0),
    ("raw_180_720", "raw", 720, 1024, 180, 985.0),
    ("raw_180_902", "raw", 902, 1024, 180, 995.0),
    ("flat_250", "flat", 12, 1024, 250, None),
]

# Raw rows of the table as it stood before the correction, for the negative run
FORMER_ROWS = [
    ("former_raw_140", "raw", 133, 1024, 140, None),
    ("former_raw_170", "raw", 329, 1024, 170, None),
    ("former_raw_180_720", "raw", 720, 720, 180, None),
    ("former_raw_180_902", "raw", 902, 1024, 180, None),
]

PCLK_NS = 10.0

# Interrupt bounds in pclk cycles, and the part of each that RTL simulation cannot show
# Simulation resolves every synchronizer in the cycle its input changes. Each synchronizer on the path
# may resolve one cycle of its own clock later in silicon, so that allowance is taken off the stated
# bound before the simulated figure is compared with it.
BOUNDS = {
    # name: (stated bound in pclk cycles, allowance in ns)
    "window_func": (6.0, 10.0 + 0.909),
    "window_test": (14.0, 3 * 10.0),
    "delivery_func": (8.0, 10.0),
    "delivery_test": (37.0, 10.0),
}

# Bounds that the design does not meet, for the negative run: the former eight cycles in test mode, and
# an end of the window four cycles after presetn rises
FORMER_BOUNDS = {
    "window_func": (4.0, 10.0 + 0.909),
    "delivery_test": (8.0, 10.0),
}
