# ==== equiv_invariants.py: equivalence with invariants, pdr and induction ====

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
def mutated_copy(name, patch):
    folder = os.path.join(ROOT, "build", "proofs", name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    result = subprocess.run(["patch", "-s", "-p1", "--no-backup-if-mismatch", "-F0", "-d", folder,
                             "-i", os.path.join(ROOT, patch)])
    if result.returncode != 0:
        sys.exit(f"{name}: {patch} does not apply to rtl/")
    return folder


# Cuts blocks of lines out of an RTL file, each from the line holding its
# begin text to the line holding its end text plus a count of lines after
# it, and wraps them in one module, so that a cone inside a larger module is
# proved on its own text.
def cut_cone(source, blocks, header, target):
    lines = open(source).read().splitlines()
    bodies = []
    for begin, end, after in blocks:
        first = next(i for i, line in enumerate(lines) if begin in line)
        last = next(i for i in range(first, len(lines)) if end in lines[i])
        bodies.append("\n".join(lines[first:last + 1 + after]))
    with open(target, "w") as handle:
        handle.write(header + "\n\n" + "\n\n".join(bodies) + "\n\nendmodule\n")
    return target


# Internal wires named in expose become outputs of the cone, so that the
# miter can state invariants of the surrounding logic on them.
# The clock gate cell model and the RAM models end with checks for the
# testbench runs, which synthesis does not read. The proofs take their
# logic alone, the lines before those checks.
CELL_MODEL = "tb/cells/ICGx1_ASAP7_75t_R.sv"
TABLE_RAM_MODEL = "tb/macros/fakeram7_128x64.sv"
MODEL_CHECKS = {CELL_MODEL: "Test enable in functional runs", TABLE_RAM_MODEL: "Clock pin against the enable"}


def model_logic(folder, model):
    lines = open(os.path.join(ROOT, model)).read().splitlines()
    last = next(i for i, line in enumerate(lines) if MODEL_CHECKS[model] in line)
    while last > 0 and lines[last - 1].strip().startswith("// ="):
        last -= 1
    target = os.path.join(folder, os.path.basename(model))
    with open(target, "w") as handle:
        handle.write("\n".join(lines[:last]) + "\nendmodule\n")
    return target


def design_script(files, top, alias, expose=()):
    listed = " ".join(files)
    exposed = "".join(f"expose w:{wire}\n" for wire in expose)
    return (f"read_slang --allow-use-before-declare {listed} --top {top}\n"
            f"hierarchy -top {top}\n"
            "proc\n"
            "flatten\n"
            f"{exposed}"
            "opt_clean\n"
            f"rename {top} {alias}\n"
            f"design -stash {alias}\n")


# The miter instantiates gold and gate on shared inputs, makes the clock on
# the formal global clock, and drives its one output bad high when the
# outputs differ while every assumption has held so far. Flip-flops and the
# clock gate latches become logic of the global clock, every state starts
# at zero, and the sequential equivalence check of ABC (dprove) must prove
# bad constant low. Anything else is no proof.
def prove(name, gold_files, gate_files, top, miter, seconds=150, engine="dprove", expose=()):
    folder = os.path.join(ROOT, "build", "proofs", name)
    os.makedirs(folder, exist_ok=True)
    miter_path = os.path.join(folder, "miter.sv")
    aiger_path = os.path.join(folder, "miter.aig")
    with open(miter_path, "w") as handle:
        handle.write(miter)
    gold_files = [model_logic(folder, path) if path in MODEL_CHECKS else path for path in gold_files]
    gate_files = [model_logic(folder, path) if path in MODEL_CHECKS else path for path in gate_files]
    script = design_script(gold_files, top, "gold", expose) + design_script(gate_files, top, "gate", expose) + (
        f"read_verilog -formal -sv {miter_path}\n"
        "design -copy-from gold -as gold gold\n"
        "design -copy-from gate -as gate gate\n"
        "hierarchy -top proof_miter\n"
        "proc\n"
        "flatten\n"
        "opt_clean\n"
        "memory -nomap\n"
        "memory_map\n"
        "clk2fflogic\n"
        "opt -fast\n"
        "setundef -zero -undriven\n"
        "memory_map\n"
        "techmap\n"
        "opt -fast\n"
        "dffunmap\n"
        "aigmap\n"
        "setundef -zero -init\n"
        "opt_clean\n"
        f"write_aiger -zinit {aiger_path}\n")
    script_path = os.path.join(folder, "miter.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    log_path = os.path.join(folder, "proof.log")
    with open(log_path, "w") as log:
        built = subprocess.run(["yosys", "-q", "-s", script_path], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            print(f"{name}: NOT PROVED, the miter did not build, see {os.path.relpath(log_path, ROOT)}")
            return 1
        log.flush()
        try:
            checked = subprocess.run(["yosys-abc", "-c", f"read_aiger {aiger_path}; print_stats; strash; {engine}"],
                                     cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
            code = checked.returncode
        except subprocess.TimeoutExpired:
            log.write(f"\nno decision within {seconds} s\n")
            code = 1
    text = open(log_path).read()
    proved = re.search(r"Networks are equivalent|Property proved", text) is not None
    if code == 0 and proved:
        print(f"{name}: PROVED, bad is constant low (log {os.path.relpath(log_path, ROOT)})")
        return 0
    print(f"{name}: NOT PROVED, see {os.path.relpath(log_path, ROOT)}")
    for line in text.splitlines()[-6:]:
        print("  " + line.strip())
    return 1


# Equivalence of two single-clock cones by k-induction. The miter reads
# gold and gate on one clock, states its assumptions with assume and its
# property, with any strengthening invariants, with assert. No state is
# initialized unless the miter gives it a value, so the cones start from any
# states that the miter's assumptions allow. The solver must prove every
# assertion by induction; a counterexample, an induction that fails at the
# depth given or a time-out is no proof.
def prove_induction(name, gold_files, gate_files, top, miter, depth=4, seconds=600):
    folder = os.path.join(ROOT, "build", "proofs", name)
    os.makedirs(folder, exist_ok=True)
    miter_path = os.path.join(folder, "miter.sv")
    with open(miter_path, "w") as handle:
        handle.write(miter)
    gold = design_script([os.path.join(ROOT, path) for path in gold_files], top, "gold")
    gate = design_script([os.path.join(ROOT, path) for path in gate_files], top, "gate")
    job = ("[options]\n"
           "mode prove\n"
           f"depth {depth}\n"
           "\n[engines]\n"
           "smtbmc yices\n"
           "\n[script]\n"
           f"{gold}{gate}"
           f"read_verilog -formal -sv {miter_path}\n"
           "design -copy-from gold -as gold gold\n"
           "design -copy-from gate -as gate gate\n"
           "hierarchy -top proof_miter\n"
           "proc\n"
           "flatten\n"
           "prep -top proof_miter\n")
    job_path = os.path.join(folder, "proof.sby")
    with open(job_path, "w") as handle:
        handle.write(job)
    log_path = os.path.join(folder, "proof.log")
    with open(log_path, "w") as log:
        try:
            checked = subprocess.run(["sby", "-f", job_path], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                     timeout=seconds)
            code = checked.returncode
        except subprocess.TimeoutExpired:
            log.write(f"\nno decision within {seconds} s\n")
            code = 1
    text = open(log_path).read()
    if code == 0 and re.search(r"DONE \(PASS", text):
        print(f"{name}: PROVED, every assertion holds by induction (log {os.path.relpath(log_path, ROOT)})")
        return 0
    print(f"{name}: NOT PROVED, see {os.path.relpath(log_path, ROOT)}")
    for line in text.splitlines()[-6:]:
        print("  " + line.strip())
    return 1
