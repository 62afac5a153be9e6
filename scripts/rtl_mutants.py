#!/usr/bin/env python3
# Top-level RTL mutants

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
KEYS = ("mutant", "what", "file", "old", "new")
LINE = re.compile(r"^(mutant|what|file|old|new|proof)(?:[ \t]+(.*?))?[ \t]*$")
NAME = re.compile(r"^[a-z][a-z0-9_]*$")
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style"]


def say(message):
    print("rtl_mutants: " + message, flush=True)


def read_list(path):
    mutants = []
    errors = []
    block = {}
    block_line = 0

    # Close a block and check that it is whole
    def close():
        if not block:
            return
        missing = [key for key in KEYS if key not in block]
        if missing:
            errors.append("%s:%d: block lacks %s" % (path, block_line, ", ".join(missing)))
        elif not NAME.match(block["mutant"]):
            errors.append("%s:%d: mutant name '%s' is not lower case words" % (path, block_line, block["mutant"]))
        elif not block["old"]:
            errors.append("%s:%d: mutant %s has no old text" % (path, block_line, block["mutant"]))
        elif block["old"] == block["new"]:
            errors.append("%s:%d: mutant %s changes nothing" % (path, block_line, block["mutant"]))
        elif "proof" in block and not re.match(r"^tests/cases/mutants_top_[a-z0-9_]+/[a-z0-9_]+\.sby$", block["proof"]):
            errors.append("%s:%d: proof %s of mutant %s is not an .sby file under tests/cases/mutants_top_*/"
                          % (path, block_line, block["proof"], block["mutant"]))
        elif "proof" in block and not os.path.isfile(os.path.join(ROOT, block["proof"])):
            errors.append("%s:%d: proof %s of mutant %s does not exist" % (path, block_line, block["proof"], block["mutant"]))
        else:
            mutants.append(dict(block, line=block_line))

    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text.strip():
                close()
                block = {}
                continue
            if text.startswith("#"):
                continue
            match = LINE.match(text)
            if not match:
                errors.append("%s:%d: cannot read line: %s" % (path, number, text))
                continue
            key, value = match.group(1), match.group(2) or ""
            if not block:
                block_line = number
            if key in block:
                errors.append("%s:%d: %s given twice in one block" % (path, number, key))
                continue
            block[key] = value
    close()

    seen = set()
    for mutant in mutants:
        if mutant["mutant"] in seen:
            errors.append("%s:%d: mutant %s listed twice" % (path, mutant["line"], mutant["mutant"]))
        seen.add(mutant["mutant"])
    if not mutants and not errors:
        errors.append("%s: no mutant listed" % path)
    return mutants, errors


def count_matches(text, old):
    count = 0
    start = text.find(old)
    while start >= 0:
        count += 1
        start = text.find(old, start + 1)
    return count


def check_substitution(mutant, rtl_dir):
    name = mutant["file"]
    if not re.match(r"^rtl/kamenz_[a-z0-9_]+\.v$", name) or name.startswith("rtl/kamenz_port"):
        return "file %s is not a top-level RTL file" % name
    path = os.path.join(rtl_dir, os.path.basename(name))
    if not os.path.isfile(path):
        return "file %s does not exist" % name
    with open(path) as handle:
        found = count_matches(handle.read(), mutant["old"])
    if found != 1:
        return "old text occurs %d times in %s, not once: %s" % (found, name, mutant["old"])
    return None


def copy_rtl(source, target):
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(os.path.join(target, "macros"))
    for path in glob.glob(os.path.join(source, "*.v")):
        shutil.copy(path, target)
    for path in glob.glob(os.path.join(source, "macros", "*.v")):
        shutil.copy(path, os.path.join(target, "macros"))


def apply_mutant(mutant, rtl_dir):
    path = os.path.join(rtl_dir, os.path.basename(mutant["file"]))
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(text.replace(mutant["old"], mutant["new"], 1))


def rtl_files(rtl_dir):
    return sorted(glob.glob(os.path.join(rtl_dir, "*.v"))) + sorted(glob.glob(os.path.join(rtl_dir, "macros", "*.v")))


# Kill a child process group that ran past its time
def run_limited(command, log_path, timeout, cwd):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout), False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, True


def build(label, rtl_dir, bench, version, threads, out, timeout):
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(threads), "--top-module", bench["top"]]
    sources = [os.path.join(ROOT, path) for path in bench["files"]] + rtl_files(rtl_dir)

    # Key the binary by everything that goes into it
    digest = hashlib.sha256()
    digest.update(version.encode())
    digest.update(" ".join(command).encode())
    for path in sources:
        digest.update(os.path.basename(path).encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(handle.read())
        digest.update(b"\0")
    key = digest.hexdigest()[:20]
    binary = os.path.join(out, "bin", key, "sim")
    log_path = os.path.join(out, "logs", label, "build.log")
    if os.path.isfile(binary):
        with open(log_path, "w") as log:
            log.write("rtl_mutants: binary %s reused, since its sources have the same content\n" % binary)
        return binary, "reused", None

    # Build in a scratch folder and keep only the binary
    work = os.path.join(out, "obj", key)
    if os.path.isdir(work):
        shutil.rmtree(work)
    command += ["--Mdir", work, "-o", "sim"] + sources
    begun = time.time()
    code, timed_out = run_limited(command, log_path, timeout, ROOT)
    seconds = time.time() - begun
    if timed_out:
        shutil.rmtree(work, ignore_errors=True)
        return None, "build timed out after %d s, see %s" % (timeout, log_path), seconds
    if code != 0 or not os.path.isfile(os.path.join(work, "sim")):
        shutil.rmtree(work, ignore_errors=True)
        return None, "build failed with exit code %s, see %s" % (code, log_path), seconds
    os.makedirs(os.path.dirname(binary), exist_ok=True)
    os.replace(os.path.join(work, "sim"), binary + ".part")
    os.replace(binary + ".part", binary)
    shutil.rmtree(work, ignore_errors=True)
    return binary, "built", seconds


# Prove a mutant equivalent with its SBY job, on a copy of the unmutated RTL (base/) and of the
# mutated RTL (mutant/) beside the job's own files
def run_proof(mutant, base_dir, rtl_dir, out, timeout):
    name = mutant["mutant"]
    if shutil.which("sby") is None:
        return False, "sby is not on PATH, so the proof cannot run", 0
    work = os.path.join(out, "proofs", name)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    source = os.path.join(ROOT, os.path.dirname(mutant["proof"]))
    for path in glob.glob(os.path.join(source, "*")):
        if os.path.isfile(path):
            shutil.copy(path, work)
    copy_rtl(base_dir, os.path.join(work, "base"))
    copy_rtl(rtl_dir, os.path.join(work, "mutant"))
    job = os.path.basename(mutant["proof"])
    log_path = os.path.join(out, "logs", name, "proof.log")
    begun = time.time()
    code, timed_out = run_limited(["sby", "-f", job], log_path, timeout, work)
    seconds = time.time() - begun
    if timed_out:
        return False, "proof %s timed out after %d s, see %s" % (mutant["proof"], timeout, log_path), seconds
    with open(log_path, errors="replace") as handle:
        done = [line.rstrip() for line in handle if " DONE (" in line]
    if code == 0 and done and "DONE (PASS" in done[-1]:
        return True, "proof %s passed in %d s" % (mutant["proof"], seconds), seconds
    verdict = done[-1].split(" DONE ", 1)[1] if done else "no verdict, exit code %s" % code
    return False, "proof %s did not pass: %s, see %s" % (mutant["proof"], verdict, log_path), seconds


# Judge one run by the bench's own verdict lines
def run_bench(binary, plusargs, period, log_path, timeout):
    command = [binary] + plusargs.split() + ["+period_ns=%g" % period]
    begun = time.time()
    code, timed_out = run_limited(command, log_path, timeout, ROOT)
    seconds = time.time() - begun
    if timed_out:
        return "timeout", "no verdict within %d s" % timeout, seconds
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        return "fail", failures[0], seconds
    errors = [line for line in lines if line.startswith("%Error")]
    if errors:
        return "error", errors[0], seconds
    if code == 0 and "BENCH PASS" in lines:
        return "pass", "", seconds
    return "error", "exit code %s without a verdict" % code, seconds


def run_all(label, binary, runs, period, out, timeout, stop_at_fail):
    results = []
    for plusargs in runs:
        run_name = plusargs.replace("+", "").replace("test=", "").replace(" ", ",")
        log_path = os.path.join(out, "logs", label, run_name + ".log")
        verdict, detail, seconds = run_bench(binary, plusargs, period, log_path, timeout)
        results.append((run_name, verdict, detail, seconds))
        if verdict != "pass" and stop_at_fail:
            break
    return results


def main():
    parser = argparse.ArgumentParser(description="Apply each listed mutant to a copy of rtl/ and run the top-level bench on it.")
    parser.add_argument("list", nargs="?", default="tests/cases/mutants_top/mutants.txt", help="mutant list")
    parser.add_argument("--out", default="build/rtl_mutants", help="build folder")
    parser.add_argument("--only", default="", help="comma-separated mutant names to run")
    parser.add_argument("--threads", type=int, default=3, help="Verilator threads and build jobs")
    parser.add_argument("--build-timeout", type=int, default=1800, help="seconds per build")
    parser.add_argument("--run-timeout", type=int, default=0, help="seconds per run (default: the bench's seconds)")
    parser.add_argument("--proof-timeout", type=int, default=1800, help="seconds per equivalence proof")
    args = parser.parse_args()

    os.chdir(ROOT)
    out = os.path.abspath(args.out)
    started = time.time()

    # Read the design's bench and runs
    with open("designs/kamenz_sched.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    runs = bench["plusargs"]
    period = design["clocks"][0]["period_ns"]
    run_timeout = args.run_timeout or int(bench["seconds"])
    if not runs:
        say("designs/kamenz_sched.json lists no bench runs")
        say("ERROR: nothing to judge")
        return 1

    # Check the tool
    if shutil.which("verilator") is None:
        say("verilator is not on PATH")
        say("ERROR: no mutant judged")
        return 1
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    say("%s, %d threads, %d runs per mutant, %d s per run at most" % (version, args.threads, len(runs), run_timeout))

    # Read the list
    mutants, errors = read_list(args.list)
    if args.only:
        wanted = args.only.split(",")
        unknown = [name for name in wanted if name not in [mutant["mutant"] for mutant in mutants]]
        errors += ["--only names %s, which the list lacks" % name for name in unknown]
        mutants = [mutant for mutant in mutants if mutant["mutant"] in wanted]
    for error in errors:
        say(error)
    if errors:
        say("ERROR: the list %s cannot be read, no mutant judged" % args.list)
        return 1

    # Take one snapshot of rtl/, so that every mutant starts from the same source
    base_dir = os.path.join(out, "rtl", "base")
    copy_rtl("rtl", base_dir)
    for folder in ("bin", "obj", "logs"):
        os.makedirs(os.path.join(out, folder), exist_ok=True)

    # Check every substitution before any build
    for mutant in mutants:
        problem = check_substitution(mutant, base_dir)
        if problem:
            errors.append("%s (line %d): %s" % (mutant["mutant"], mutant["line"], problem))
    for error in errors:
        say(error)
    if errors:
        say("ERROR: %d of %d substitutions do not apply, no mutant judged" % (len(errors), len(mutants)))
        return 1
    say("%d mutants from %s, all substitutions match once" % (len(mutants), args.list))

    # Build and run the unmutated RTL
    os.makedirs(os.path.join(out, "logs", "base"), exist_ok=True)
    binary, how, seconds = build("base", base_dir, bench, version, args.threads, out, args.build_timeout)
    if binary is None:
        say("unmutated RTL: %s" % how)
        say("ERROR: the unmutated RTL does not build, no mutant judged")
        return 1
    say("unmutated RTL %s%s" % (how, "" if seconds is None else " in %d s" % seconds))
    results = run_all("base", binary, runs, period, out, run_timeout, False)
    for run_name, verdict, detail, run_seconds in results:
        say("  base %-16s %-7s %5.1f s %s" % (run_name, verdict, run_seconds, detail))
    if any(verdict != "pass" for _, verdict, _, _ in results):
        say("ERROR: the unmutated RTL fails the bench, no mutant judged")
        return 1

    # Judge each mutant, stopping at its first failing run
    table = []
    for index, mutant in enumerate(mutants, 1):
        name = mutant["mutant"]
        begun = time.time()
        rtl_dir = os.path.join(out, "rtl", name)
        copy_rtl(base_dir, rtl_dir)
        apply_mutant(mutant, rtl_dir)
        os.makedirs(os.path.join(out, "logs", name), exist_ok=True)

        # A mutant marked as proved equivalent counts as such only if its proof passes now and the
        # bench does not kill it either, since a kill would show the proof to be wrong
        proved = False
        binary, how = None, "not built"
        if "proof" in mutant:
            say("[%d/%d] %s: running %s" % (index, len(mutants), name, mutant["proof"]))
            proved, proof_detail, _ = run_proof(mutant, base_dir, rtl_dir, out, args.proof_timeout)
        if "proof" in mutant and not proved:
            status, run_name, detail = "error", "", proof_detail
        else:
            binary, how, _ = build(name, rtl_dir, bench, version, args.threads, out, args.build_timeout)
            if binary is None:
                status, run_name, detail = "error", "", how
        if binary is not None:
            results = run_all(name, binary, runs, period, out, run_timeout, True)
            run_name, verdict, detail, _ = results[-1]
            if verdict == "fail" and proved:
                status = "error"
                detail = "killed by %s although %s: %s" % (run_name, proof_detail, detail)
            elif verdict == "fail":
                status = "killed"
            elif verdict == "pass" and proved:
                status, run_name, detail = "equivalent", "", "%s, all %d runs pass" % (proof_detail, len(results))
            elif verdict == "pass":
                status, run_name, detail = "survived", "", "all %d runs pass" % len(results)
            else:
                status = "error"
                detail = "%s in %s: %s" % (verdict, run_name, detail)
        elapsed = time.time() - begun
        table.append((name, os.path.basename(mutant["file"]), status, run_name, elapsed, detail))
        say("[%d/%d] %s: %s%s (%d s, binary %s) %s" % (index, len(mutants), name, status,
                                                      " by " + run_name if status == "killed" else "",
                                                      elapsed, how if binary else "none", detail))

    # Summary
    killed = sum(1 for row in table if row[2] == "killed")
    equivalent = sum(1 for row in table if row[2] == "equivalent")
    survived = [row[0] for row in table if row[2] == "survived"]
    unjudged = [row[0] for row in table if row[2] == "error"]
    total = time.time() - started
    lines = ["Generated by scripts/rtl_mutants.py from %s on the RTL in %s" % (args.list, base_dir), ""]
    lines.append("%-22s %-26s %-10s %-15s %6s  %s" % ("mutant", "file", "result", "run", "time", "detail"))
    for name, file_name, status, run_name, elapsed, detail in table:
        lines.append("%-22s %-26s %-10s %-15s %5ds  %s" % (name, file_name, status, run_name or "-", elapsed, detail))
    lines.append("")
    lines.append("%d killed, %d proved equivalent, %d survived, %d not judged of %d, in %d min %d s"
                 % (killed, equivalent, len(survived), len(unjudged), len(table), total // 60, total % 60))
    with open(os.path.join(out, "results.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print()
    print("\n".join(lines[2:]))
    print()
    if survived:
        say("survivors: %s" % ", ".join(survived))
    if unjudged:
        say("not judged: %s" % ", ".join(unjudged))
    if survived or unjudged:
        say("FAIL: %d of %d mutants killed, %d proved equivalent, %d survived, %d not judged"
            % (killed, len(table), equivalent, len(survived), len(unjudged)))
        return 1
    say("PASS: %d of %d mutants killed, %d proved equivalent" % (killed, len(table), equivalent))
    return 0


if __name__ == "__main__":
    sys.exit(main())
