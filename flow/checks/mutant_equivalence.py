import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROOF_SECONDS = 120
HARNESS = "mutant_harness"


class Failure(Exception):
    pass


def run(command, log, timeout):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    log.write_text(done.stdout + done.stderr)
    return done


def yosys(script, work, name):
    path = work / f"{name}.ys"
    path.write_text(script)
    log = work / f"{name}.log"
    done = run(["yosys", "-q", "-l", str(log), "-s", str(path)], work / f"{name}.out", 600)
    if done.returncode:
        raise Failure(f"yosys stopped in {name}, see {log}")


# CASE
def instance(parent, name):
    text = Path(parent).read_text()
    nested = r"(?:[^()]|\([^()]*\))*"
    found = re.findall(rf"^\s*(\w+)\s*(?:#\s*\(({nested})\))?\s*{re.escape(name)}\s*\(", text, re.M)
    if len(found) != 1:
        raise Failure(f"{parent} has {len(found)} instances named {name}")
    module, parameters = found[0]
    settings = re.findall(r"\.(\w+)\s*\(([^()]*)\)", parameters)
    if re.sub(r"\.(\w+)\s*\(([^()]*)\)|[\s,]", "", parameters):
        raise Failure(f"the parameters of {name} are not all named: {parameters.strip()}")
    return module, [(key, value.strip()) for key, value in settings]


def mutate(path, line, expression, replacement):
    lines = Path(path).read_text().splitlines(keepends=True)
    if not 1 <= line <= len(lines):
        raise Failure(f"{path} has no line {line}")
    if lines[line - 1].count(expression) != 1:
        raise Failure(f"{path}:{line} holds '{expression}' {lines[line - 1].count(expression)} times, not once")
    lines[line - 1] = lines[line - 1].replace(expression, replacement)
    return "".join(lines)


def harness(module, parameters, ports, resets):
    declared = []
    for name, port in ports.items():
        width = len(port["bits"])
        declared.append(f"  {port['direction']} logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}")
    held = []
    bound = []
    for reset, clock in resets.items():
        if reset not in ports or clock not in ports:
            raise Failure(f"{module} has no port {reset} or {clock}")
        held.append(f"  logic {clock}_risen = 1'b0;\n  always_ff @(posedge {clock}) {clock}_risen <= 1'b1;")
        asserted = f"{reset} && {clock}_risen" if reset.endswith("_n") else f"{reset} || !{clock}_risen"
        bound.append(f".{reset}({asserted})")
    settings = ", ".join(f".{key}({value})" for key, value in parameters)
    return (f"module {HARNESS} (\n" + ",\n".join(declared) + "\n);\n\n" + "\n".join(held) + "\n\n"
            f"  {module} #({settings}) u_queue (.*, {', '.join(bound)});\n\nendmodule\n")


# EQUAL START
# A register without reset powers up at any value, but the same value in both copies, because the
# mutant and the original stand for one chip. Each such register of the mutant therefore shows the
# original's value in the first step and its own value from then on.
def share_start(text):
    head = "module \\miter\n"
    start = text.index(head) + len(head)
    end = text.index("\nend\n", start)
    body = text[start:end]
    widths = {}
    for attributes, width, name in re.findall(r"((?:  attribute [^\n]*\n)*)  wire (?:width (\d+) )?(?:(?:input|output|inout) \d+ )?(\S+)\n", body):
        widths[name] = (int(width or 1), "\\init " in attributes)
    sampled = re.compile(r"^\$auto\$clk2fflogic\.cc:\d+:sample_data\$\\(gold|gate)\.(.+)#sampled\$\d+$")
    free = {"gold": {}, "gate": {}}
    for cell in re.findall(r"  cell \$ff \S+\n(.*?)  end\n", body, re.S):
        output = re.findall(r"^    connect \\Q (\S+)$", cell, re.M)
        if len(output) != 1 or output[0] not in widths:
            raise Failure(f"unread register in the miter: {cell.strip()[:200]}")
        if widths[output[0]][1]:
            continue
        match = sampled.match(output[0])
        if match:
            free[match[1]][match[2]] = output[0]
    common = sorted(set(free["gold"]) & set(free["gate"]))
    wires = ["  attribute \\init 1'1\n  wire \\start.first\n"]
    cells = ["\n  cell $ff \\start.first_flop\n    parameter \\WIDTH 1\n    connect \\D 1'0\n    connect \\Q \\start.first\n  end"]
    for number, key in enumerate(common):
        mutant = free["gate"][key]
        own = f"\\start.own{number}"
        connection = f"    connect \\Q {mutant}\n"
        if body.count(connection) != 1:
            raise Failure(f"register {key} of the mutant is driven {body.count(connection)} times")
        body = body.replace(connection, f"    connect \\Q {own}\n")
        wires.append(f"  wire width {widths[mutant][0]} {own}\n")
        cells.append(f"\n  cell $mux \\start.pick{number}\n    parameter \\WIDTH {widths[mutant][0]}\n"
                     f"    connect \\A {own}\n    connect \\B {free['gold'][key]}\n    connect \\S \\start.first\n"
                     f"    connect \\Y {mutant}\n  end")
    alone = sorted(set(free["gold"]) ^ set(free["gate"]))
    return text[:start] + "".join(wires) + body + "".join(cells) + text[end:], len(common), alone


# MITER
def build(work, form, libraries, files, mutated, lockstep, shown=False):
    folder = work / form
    folder.mkdir()
    steps = []
    for copy, sources in (("gold", files), ("gate", [mutated.get(file, file) for file in files])):
        steps.append(f"read_liberty -lib {' '.join(libraries)}\n"
                     f"read_slang --top {HARNESS} --ignore-assertions {work / 'harness.sv'} {' '.join(map(str, sources))}\n"
                     f"hierarchy -check -top {HARNESS}\nproc\nflatten\n")
        # The macros are cut: their input pins are compared like outputs, and both copies read the same free data.
        steps.append("expose -evert c:* t:$* %d\nselect -assert-none c:* t:$* %d\n")
        if lockstep:
            steps.append("expose -dff\n")
        steps.append(f"rename {HARNESS} {copy}\ndesign -stash {copy}\n")
    steps.append("design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
                 f"miter -equiv -flatten {'-make_outputs ' if shown else ''}gold gate miter\nhierarchy -top miter\n"
                 f"clk2fflogic\nopt_expr -mux_undef\nopt_clean -purge\nwrite_rtlil {folder / 'miter.il'}\n")
    yosys("".join(steps), folder, "miter")

    text = (folder / "miter.il").read_text()
    if re.search(r"\d+'[01]*[xz]", text):
        raise Failure(f"the miter holds undefined constants, see {folder / 'miter.il'}")
    text, shared, alone = share_start(text)
    (folder / "start.il").write_text(text)
    if shown:
        return folder / "start.il", shared, alone
    yosys(f"read_rtlil {folder / 'start.il'}\nhierarchy -top miter\ncheck -assert\ntechmap\naigmap\nopt_clean\n"
          f"write_aiger -zinit -map {folder / 'miter.map'} {folder / 'miter.aig'}\n", folder, "aiger")
    return folder / "miter.aig", shared, alone


# PROOF
def prove(aiger, seconds):
    log = aiger.with_name("pdr.log")
    script = f"read_aiger {aiger}; print_stats; strash; &get; &scorr; &put; print_stats; pdr -T {seconds}"
    began = time.monotonic()
    done = run(["yosys-abc", "-c", script], log, seconds + 120)
    spent = time.monotonic() - began
    text = re.sub(r"\x1b\[[0-9;]*m", "", done.stdout)
    sizes = re.findall(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    if done.returncode or len(sizes) != 2 or sizes[0][1] != "1":
        raise Failure(f"yosys-abc gave no single-output miter, see {log}")
    size = f"{sizes[1][2]} latches after scorr"
    if re.search(r"^Property proved\.", text, re.M):
        clauses = re.search(r"^Verification of invariant with (\d+) clauses was successful", text, re.M)
        if not clauses:
            raise Failure(f"pdr proved with no checked invariant, see {log}")
        return "proved", f"pdr, {size}, invariant of {clauses[1]} clauses, {spent:.1f} s"
    asserted = re.search(r"^Output 0 of miter \S+ was asserted in frame (\d+)\.", text, re.M)
    if asserted:
        return "differs", f"pdr, {size}, counterexample of {int(asserted[1]) + 1} steps, {spent:.1f} s"
    undecided = re.search(r"^Property UNDECIDED\.|^Reached timeout", text, re.M)
    if undecided:
        frame = re.findall(r"in frame (\d+)", text)
        return "undecided", f"pdr, {size}, undecided{f' at frame {frame[-1]}' if frame else ''}, {spent:.1f} s"
    raise Failure(f"unread pdr result, see {log}")


# The counterexample is found again by SAT on a miter that also shows both copies' outputs.
def differing(work, libraries, files, mutated, step):
    design, _, _ = build(work, "trace", libraries, files, mutated, False, shown=True)
    folder = design.parent
    yosys(f"read_rtlil {design}\nhierarchy -top miter\nsat -seq {step} -prove trigger 0 -show-outputs\n", folder, "sat")
    values = {}
    for time_step, copy, name, value in re.findall(r"^\s+(\d+)\s+\\(gold|gate)_(\S+)\s+\S+\s+\S+\s+(\S+)\s*$",
                                                (folder / "sat.log").read_text(), re.M):
        values.setdefault((int(time_step), name), {})[copy] = value
    changed = sorted((time_step, name) for (time_step, name), pair in values.items() if pair.get("gold") != pair.get("gate"))
    if not changed:
        return "no output named"
    first = changed[0][0]
    return f"step {first}: " + ", ".join(f"{name} {values[(first, name)]['gold']} to {values[(first, name)]['gate']}"
                                         for time_step, name in changed if time_step == first)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("--file")
    parser.add_argument("--line", type=int)
    parser.add_argument("--expression")
    parser.add_argument("--replacement")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work")
    parser.add_argument("--seconds", type=int, default=PROOF_SECONDS)
    arguments = parser.parse_args()

    case = json.loads(Path(arguments.case).read_text())
    for key in ("file", "line", "expression", "replacement"):
        if getattr(arguments, key) is not None:
            case[key] = getattr(arguments, key)
    missing = [key for key in ("instance", "parent", "file", "line", "expression", "replacement", "resets") if key not in case]
    if missing:
        raise Failure(f"{arguments.case} gives no {', '.join(missing)}")
    libraries = os.environ.get("SRAM_LIB_SLOW", "").split()
    if not libraries or not all(Path(library).is_file() for library in libraries):
        raise Failure("SRAM_LIB_SLOW does not name the macros' Liberty files")
    for tool in ("yosys", "yosys-abc"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not installed")

    work = Path(arguments.work or Path("build/mutant_proof") / Path(arguments.case).stem)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    files = json.loads(Path(arguments.design).read_text())["files"]
    if case["file"] not in files:
        raise Failure(f"{case['file']} is not in {arguments.design}")
    module, parameters = instance(case["parent"], case["instance"])
    mutant = work / "mutant" / Path(case["file"]).name
    mutant.parent.mkdir()
    mutant.write_text(mutate(case["file"], case["line"], case["expression"], case["replacement"]))
    settings = ", ".join(f"{key}={value}" for key, value in parameters)
    if "mutant" in case:
        print(case["mutant"])
    print(f"mutant {case['file']}:{case['line']} '{case['expression']}' to '{case['replacement']}' "
          f"in {case['instance']} ({module} {settings})")

    # HARNESS
    # Each reset is held until its own clock has risen once, so the synchronizers hold values of the
    # other side before either side acts. Afterwards a reset asserts and releases in any step.
    yosys(f"read_liberty -lib {' '.join(libraries)}\n"
          f"read_slang --top {module} {' '.join(f'-G {key}={value}' for key, value in parameters)} --ignore-assertions "
          f"{' '.join(files)}\nwrite_json {work / 'ports.json'}\n", work, "ports")
    ports = json.loads((work / "ports.json").read_text())["modules"][module]["ports"]
    (work / "harness.sv").write_text(harness(module, parameters, ports, case["resets"]))

    # Registers in lockstep first, which is the stronger claim and the easier proof. Only when a register
    # may differ do the outputs alone decide.
    mutated = {case["file"]: mutant}
    verdict = None
    for form, lockstep in (("registers", True), ("outputs", False)):
        try:
            aiger, shared, alone = build(work, form, libraries, files, mutated, lockstep)
        except Failure as problem:
            if lockstep:
                print(f"{form}: not compared ({problem})")
                continue
            raise
        verdict, detail = prove(aiger, arguments.seconds)
        unshared = f", {len(alone)} of one copy only" if alone else ""
        print(f"{form}: {verdict} ({detail}; {shared} registers without reset start equal{unshared})")
        if verdict == "proved":
            print(f"PASS the mutant equals {module} at every output{' and register' if lockstep else ''}")
            return 0
    if verdict == "differs":
        step = int(re.search(r"counterexample of (\d+) steps", detail)[1])
        print(f"FAIL the mutant changes an output of {module} ({differing(work, libraries, files, mutated, step)})")
    else:
        print(f"FAIL no proof: {verdict or 'no result'}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError) as problem:
        print(f"FAIL {problem}")
        sys.exit(1)
