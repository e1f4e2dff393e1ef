#!/usr/bin/env python3
# Port bound probe bench patch

import argparse
import pathlib
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
TESTS = ["rate_planes", "irq_window", "irq_delivery"]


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
    parser = argparse.ArgumentParser(description="Add the port bound probes to a copy of the bench")
    parser.add_argument("root", type=pathlib.Path, help="copy of the repository to patch")
    root = parser.parse_args().root

    # Add the probe variables, the probes and the tests
    insert(root / "tb/compositor_tb_pkg.sv", r"^endpackage\b", (HERE / "bench_package.svh").read_text(), last=True)
    insert(root / "tb/compositor_tb.sv", r"^endmodule\b", (HERE / "bench_probes.svh").read_text(), last=True)
    test = root / "tb/compositor_test.sv"
    insert(test, r"^ *task run_test\(string name\);", (HERE / "bench_tasks.svh").read_text())
    cases = "".join(f'        "{name}": test_{name}();\n' for name in TESTS)
    insert(test, r"^ *task run_test\(string name\);\n *case \(name\)\n", cases, before=False)
    print(f"patch_bench: {', '.join(TESTS)} added to {root}")


if __name__ == "__main__":
    main()
