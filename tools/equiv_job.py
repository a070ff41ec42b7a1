#!/usr/bin/env python3
"""Equivalence job for a netlist with stitched scan chains."""

import argparse
import re
import shutil
from pathlib import Path


def drop_output_port(text, top, port):
    """Turn an output port of the top module into a plain wire."""
    start = re.search(rf"\bmodule\s+{top}\s*\(", text).start()
    end = text.index("endmodule", start)
    body = text[start:end]
    header_end = body.index(");") + 2
    header = body[:header_end]
    header = re.sub(rf"\s*\b{port}\b\s*,", "", header, count=1)
    header = re.sub(rf",\s*\b{port}\b\s*\)", ")", header, count=1)
    rest = re.sub(rf"\boutput(\s*\[[^\]]*\])?\s+{port}\s*;", rf"wire\1 {port};", body[header_end:], count=1)
    return text[:start] + header + rest + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--scan-output", default="scan_out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Inputs go one folder below the job, in real paths
    out = Path(args.out).resolve()
    inputs = out / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    print(f"Preparing the equivalence job in {out}")

    # Copy the reference and the netlist without the scan outputs
    shutil.copy(args.reference, inputs / "ref.v")
    shutil.copy(args.reference + ".boxes", inputs / "ref.v.boxes")
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_output_port(netlist, args.top, args.scan_output))
    shutil.copytree(args.stages, inputs / "stages")

    # Write the job
    libs = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib)
    clocks = ", ".join(f"'{clock}'" for clock in args.clock)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
"""
    (out / "job.yaml").write_text(job)
    print(f"Wrote {out / 'job.yaml'}")


if __name__ == "__main__":
    main()
