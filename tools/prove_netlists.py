import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("golden")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its working folder.
    work = os.path.realpath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    shutil.copy(arguments.golden, os.path.join(work, "in", "golden.v"))
    shutil.copy(arguments.candidate, os.path.join(work, "in", "candidate.v"))
    libraries = ", ".join(f"'{os.path.realpath(path)}'" for path in arguments.lib)
    with open(os.path.join(work, "job.yml"), "w") as job:
        job.write(f"input_paths: [in/golden.v, in/candidate.v]\n"
                  f"verilog_design1_top: {arguments.top}\nverilog_design2_top: {arguments.top}\n"
                  f"liberty_files: [{libraries}]\nregisters: paired\nclock: clk\n"
                  f"report_json: report.json\nlog_file: run.log\nthreads: {os.environ.get('THREADS', '4')}\n"
                  f"budget_wall_s: 900\nmax_reported_differences: 1000\n")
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
