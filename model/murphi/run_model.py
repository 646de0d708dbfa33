#!/usr/bin/env python3
# Murphi model and case runner

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent
CASE_KEYS = ("model", "set", "expect")


class RunError(Exception):
    pass


def parse_case(path):
    case = {"set": []}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        key, sep, value = line.partition(":")
        key, value = key.strip(), value.strip()
        if not sep or key not in CASE_KEYS or not value:
            raise RunError(f"{path}:{number}: cannot parse '{raw}'")
        if key == "set":
            name, _, setting = value.partition(" ")
            if not re.fullmatch(r"[A-Z_]+", name) or not setting.strip():
                raise RunError(f"{path}:{number}: cannot parse '{raw}'")
            case["set"].append((name, setting.strip()))
        elif key in case:
            raise RunError(f"{path}:{number}: '{key}' given twice")
        else:
            case[key] = value
    for key in ("model", "expect"):
        if key not in case:
            raise RunError(f"{path}: no '{key}' line")
    return case


def apply_settings(source, settings):
    for name, setting in settings:
        pattern = re.compile(rf"^(  {name}: )[^;]+;", re.MULTILINE)
        source, count = pattern.subn(rf"\g<1>{setting};", source)
        if count != 1:
            raise RunError(f"constant {name} found {count} times in the model")
    return source


def build(source_path, work, name, args):
    for tool in (args.rumur, args.cc):
        if shutil.which(tool) is None:
            raise RunError(f"{tool} not found (apt-get install -y rumur gcc)")
    c_file = work / f"{name}.c"
    verifier = work / name
    print(f"model: generating the {name} verifier", flush=True)
    subprocess.run([args.rumur, "--threads", str(args.threads), "--deadlock-detection", "stuck",
                    "--output", str(c_file), str(source_path)], check=True)
    print(f"model: compiling the {name} verifier", flush=True)
    subprocess.run([args.cc, "-O2", "-mcx16", "-o", str(verifier), str(c_file), "-lpthread"], check=True)
    return verifier


def run(verifier, log_path, limit):
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([str(verifier)], stdout=log, stderr=subprocess.STDOUT, timeout=limit)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    text = log_path.read_text()
    explored = re.search(r"^\s*(\d+) states, (\d+) rules fired", text, re.MULTILINE)
    states = int(explored.group(1)) if explored else None
    return status, text, states, seconds


def check_model(path, args):
    name = path.stem
    work = args.build
    work.mkdir(parents=True, exist_ok=True)
    verifier = build(path, work, name, args)
    print(f"model: checking {name} with {args.threads} threads, limit {args.time_limit} s", flush=True)
    status, text, states, seconds = run(verifier, work / f"{name}.log", args.time_limit)
    if status is None:
        raise RunError(f"{name}: no result after {args.time_limit} s")
    if status != 0 or "No error found" not in text:
        raise RunError(f"{name}: error found, see {work / (name + '.log')}")
    print(f"model: {name} passed, {states} states in {seconds:.0f} s", flush=True)


def check_case(path, args):
    case = parse_case(path)
    model_path = MODEL_DIR / f"{case['model']}.m"
    if not model_path.exists():
        raise RunError(f"{path}: no model {case['model']}")
    work = args.build / "cases"
    work.mkdir(parents=True, exist_ok=True)
    name = path.stem
    source_path = work / f"{name}.m"
    source_path.write_text(apply_settings(model_path.read_text(), case["set"]))
    verifier = build(source_path, work, name, args)
    print(f"model: checking {name} on {case['model']}, expecting '{case['expect']}'", flush=True)
    status, text, states, seconds = run(verifier, work / f"{name}.log", args.time_limit)
    if status is None:
        raise RunError(f"{name}: no result after {args.time_limit} s")
    if "error(s) found" not in text or status == 0:
        raise RunError(f"{name}: the model found no error, see {work / (name + '.log')}")
    if case["expect"] not in text:
        raise RunError(f"{name}: the model failed on another check, see {work / (name + '.log')}")
    print(f"model: {name} failed as expected after {states} states in {seconds:.0f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check Murphi models, or cases that must fail")
    parser.add_argument("paths", nargs="+", type=Path, help="model (.m) or case (.case) files")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--rumur", default="rumur")
    parser.add_argument("--cc", default="gcc")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=300)
    args = parser.parse_args()

    failures = 0
    for path in args.paths:
        try:
            if path.suffix == ".case":
                check_case(path, args)
            elif path.suffix == ".m":
                check_model(path, args)
            else:
                raise RunError(f"{path}: neither a model nor a case")
        except (RunError, OSError, subprocess.CalledProcessError) as error:
            print(f"model: FAIL {error}", flush=True)
            failures += 1
    print(f"model: {len(args.paths) - failures} of {len(args.paths)} passed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
