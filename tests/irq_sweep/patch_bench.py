#!/usr/bin/env python3
# Interrupt reset sweep bench patch

import argparse
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent


def fail(message):
    sys.exit(f"patch_bench: {message}")


def insert(path, pattern, text, before=True, last=False):
    source = path.read_text()
    matches = list(re.finditer(pattern, source, re.MULTILINE))
    if not matches:
        fail(f"insertion point /{pattern}/ not found in {path}")
    if len(matches) > 1 and not last:
        fail(f"insertion point /{pattern}/ found {len(matches)} times in {path}, expected once")
    match = matches[-1]
    at = match.start() if before else match.end()
    path.write_text(source[:at] + text + source[at:])


def main():
    parser = argparse.ArgumentParser(description="Add the interrupt reset sweep to a copy of the bench")
    parser.add_argument("root", type=pathlib.Path, help="copy of the repository to patch")
    parser.add_argument("--old-crossing", action="store_true",
                        help="connect the interrupt crossing of before commit f66f4ab, already copied into the root")
    arguments = parser.parse_args()
    root = arguments.root

    # Add the probe variables to the bench package
    insert(root / "tb/compositor_tb_pkg.sv", r"^endpackage\b", (HERE / "sweep_package.svh").read_text(), last=True)

    # Add the probes to the bench top
    insert(root / "tb/compositor_tb.sv", r"^endmodule\b", (HERE / "sweep_probes.svh").read_text(), last=True)

    # Add the sweep tasks and the test name to the test class
    test = root / "tb/compositor_test.sv"
    insert(test, r"^ *task run_test\(string name\);", (HERE / "sweep_tasks.svh").read_text())
    insert(test, r"^ *task run_test\(string name\);\n *case \(name\)\n", '        "irq_sweep": test_irq_sweep();\n',
           before=False)

    # Connect the old crossing to the core reset and its early stage
    if arguments.old_crossing:
        old = ("    .clk_side_rst_n   (clk_side_rst_n),\n"
               "    .event_pulse      (irq_event),\n"
               "    .pclk             (pclk),\n"
               "    .pclk_cross_reset (pclk_cross_reset),\n")
        new = ("    .rst_n            (core_rst_n),\n"
               "    .early_rst_n      (core_early_rst_n),\n"
               "    .event_pulse      (irq_event),\n"
               "    .pclk             (pclk),\n")
        compositor = root / "rtl/compositor/compositor.sv"
        source = compositor.read_text()
        if source.count(old) != 1:
            fail(f"interrupt crossing instance not found once in {compositor}")
        compositor.write_text(source.replace(old, new))

    print(f"patch_bench: sweep added to {root}" + (" with the old interrupt crossing" if arguments.old_crossing else ""))


if __name__ == "__main__":
    main()
