import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    sys.stderr.write(f"prove_netlists: {message}\n")
    sys.exit(2)


def drop_ports(source, target, ports):
    """A copy of the netlist whose top has the named output ports as wires, which eqcheck then leaves out."""
    with open(source) as file:
        text = file.read()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
    if not header:
        fail(f"{source}: no module header")
    names = [name.strip().lstrip("\\").strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{source}: no port {port}")
        declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"\s*;)", flags=re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            fail(f"{source}: no output declaration of {port}")
    kept = ", ".join("\\" + name + " " for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    with open(target, "w") as file:
        file.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, as NAME=0")
    parser.add_argument("--drop-port", action="append", default=[], help="output port that is not compared")
    parser.add_argument("--no-control-rule", action="store_true",
                        help="for a routed candidate, whose scan chains read register outputs")
    parser.add_argument("golden")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its working folder.
    work = os.path.realpath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    drop_ports(arguments.golden, os.path.join(work, "in", "golden.v"), arguments.drop_port)
    drop_ports(arguments.candidate, os.path.join(work, "in", "candidate.v"), arguments.drop_port)
    libraries = ", ".join(f"'{os.path.realpath(path)}'" for path in arguments.lib)
    with open(os.path.join(work, "job.yml"), "w") as job:
        job.write(f"input_paths: [in/golden.v, in/candidate.v]\n"
                  f"verilog_design1_top: {arguments.top}\nverilog_design2_top: {arguments.top}\n"
                  f"liberty_files: [{libraries}]\nregisters: paired\nclock: clk\n"
                  f"report_json: report.json\nlog_file: run.log\nthreads: {os.environ.get('THREADS', '4')}\n"
                  f"budget_wall_s: 900\nmax_reported_differences: 1000\n")
        if arguments.hold:
            held = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in arguments.hold))
            job.write(f"constants: {{{held}}}\n")
        if arguments.no_control_rule:
            job.write("control_rule: off\n")
    result = subprocess.run(["eqcheck", "--config", "job.yml"], cwd=work, capture_output=True, text=True)
    if result.returncode == 0:
        return 0
    if result.returncode != 1:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        return 2

    # Each differing point is printed as its register and the kind of pin, such as data.
    with open(os.path.join(work, "report.json")) as file:
        report = json.load(file)
    points = [item["golden"] for item in report["diagnosis"]["failing"]]
    points += [item["golden"] for item in report["comparison"]["differences"]]
    if not points:
        sys.stderr.write("prove_netlists: not equivalent, but no point is listed\n")
        return 2
    for point in sorted(set(points)):
        if ":" not in point:
            sys.stderr.write(f"prove_netlists: unread point {point}\n")
            return 2
        instance, kind = point.rsplit(":", 1)
        print(instance, kind)
    return 1


if __name__ == "__main__":
    sys.exit(main())
