#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "scripts" / "signoff"))
import common
from common import CannotRun
import fault_model

NAME = "mbist_gate"
TOP = "mbist_gate_tb"
WRAPPER = HERE / "mbist_gate_tb.sv"
BEHAVIOURAL = "i_SRAM_1P_behavioral_bm_bist"

# fail flags of the MBIST register, bit 0 first
FLAGS = ["u_core.u_band_0.u_hist.u_sram", "u_core.u_band_1.u_hist.u_sram", "u_core.u_band_2.u_hist.u_sram",
         "u_core.u_band_3.u_hist.u_sram", "u_core.u_ref.u_mem.u_sram", "u_core.u_band_0.u_line.u_sram",
         "u_core.u_band_1.u_line.u_sram", "u_core.u_band_2.u_line.u_sram", "u_core.u_band_3.u_line.u_sram"]
MBIST_REGISTER = 0x09
DONE = 1 << 16
BUSY = 1 << 17

RING_FRAME = re.compile(r"^RING_FRAME ([\d.]+) ns pos (\d) wr ([01xz]) addr (\w\w) data (\w{8}) ack ([01xz])$", re.M)
MODEL = re.compile(r"^SRAM_MODEL (\S+) words (\d+) bits (\d+)$", re.M)
ARMED = re.compile(r"^SRAM_FAULT armed (\S+) address (\d+) bit (\d+) stuck at (\d)$", re.M)
FAULT_RESULT = re.compile(r"^SRAM_FAULT result (\S+) reads (\d+) flipped (\d+)$", re.M)
FAULT_ERROR = re.compile(r"^SRAM_FAULT (?!armed|result).*$", re.M)
END_READ = re.compile(r"^[\d.]+ ns: MBIST reads (\w{8}) at the end$", re.M)
SIMULATED = re.compile(r"\$finish at (\S+);")

# start states: every flop and SRAM word at zero, and at random
STARTS = {"zeros": [], "random": ["+verilator+rand+reset+2", "+verilator+seed+1"]}


def model_path(instance):
    return f"{TOP}.bench.dut.{instance}.{BEHAVIOURAL}"


def macro_instances(netlist):
    found = re.findall(r"^\s*RM_IHPSG13_1P_\w+\s+\\?(\S+)\s*\(", Path(netlist).read_text(), re.M)
    if sorted(found) != sorted(FLAGS):
        raise CannotRun(f"the netlist's SRAM instances {sorted(found)} are not the nine of the MBIST register")


def build(work, netlist, fault_copy):
    spec = common.design()
    bench = spec["bench"]
    macros = [path for path in common.SRAM_MODELS if path.name != "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    cells = common.verilator_cell_models(work)
    sources = cells + common.IO_MODELS + [fault_copy] + macros + [netlist]
    sources += [common.ROOT / name for name in bench["files"]] + [WRAPPER]
    common.need_files(*sources)
    objects = work / "obj"
    # a flip-flop whose asynchronous reset starts low must be in reset, so the start state raises the edges
    command = [str(part) for part in common.verilator(TOP, objects) + ["--x-initial-edge"] + sources]

    # the build takes minutes, so it is kept while its command and every source are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(Path(path).read_bytes())
    stamp = objects / "inputs.sha256"
    executable = objects / "bench"
    if executable.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"build: kept {executable}, its inputs are unchanged")
        return executable
    stamp.unlink(missing_ok=True)
    started = time.time()
    common.run(command, work / "build.log", 7200)
    common.need_files(executable)
    stamp.write_text(digest.hexdigest())
    print(f"build: {executable} in {time.time() - started:.0f} s")
    return executable


def simulate(executable, work, name, start, fault):
    arguments = [executable, "+test=mbist"] + STARTS[start]
    if fault:
        instance, address, bit, value = fault
        arguments += [f"+sram_fault={model_path(instance)}", f"+sram_fault_address={address}",
                      f"+sram_fault_bit={bit}", f"+sram_fault_value={value}"]
    started = time.time()
    text = common.run(arguments, work / f"{name}.log", 1800)
    seconds = time.time() - started
    frames = []
    for moment, position, write, address, data, ack in RING_FRAME.findall(text):
        if write == "0" and address.lower() == f"{MBIST_REGISTER:02x}":
            value = int(data, 16) if re.fullmatch(r"[0-9a-fA-F]{8}", data) else None
            frames.append((float(moment), value, data, ack))
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.M)
    simulated = SIMULATED.search(text)
    return {"text": text, "reads": frames, "verdicts": verdicts, "seconds": seconds,
            "simulated": simulated[1] if simulated else "unknown"}


def status_at_done(run):
    # the word of the first MBIST read with DONE set after the engine was seen busy
    busy = False
    for moment, value, data, ack in run["reads"]:
        if value is None:
            continue
        if value & BUSY:
            busy = True
        elif busy and value & DONE:
            return moment, value, ack
    return None


def flagged(value):
    return [FLAGS[bit] for bit in range(len(FLAGS)) if value >> bit & 1]


def report_run(name, run):
    print(f"{name}: {run['seconds']:.1f} s, simulated to {run['simulated']}, bench verdict "
          f"{' '.join(run['verdicts']) or 'none'}")
    # each MBIST word read over the ring, where it changes
    previous = None
    for moment, value, data, ack in run["reads"]:
        if (data, ack) != previous:
            print(f"  {moment:12.1f} ns  MBIST read {data}  ack {ack}")
        previous = (data, ack)
    print(f"  {len(run['reads'])} MBIST reads in all")


def judge_models(name, run, armed_instance):
    problems = []
    models = MODEL.findall(run["text"])
    paths = sorted(path for path, _, _ in models)
    if paths != sorted(model_path(instance) for instance in FLAGS):
        problems.append(f"{name}: the SRAM models reported {paths}, not the nine of the MBIST register")
    for line in FAULT_ERROR.findall(run["text"]):
        problems.append(f"{name}: {line}")
    armed = ARMED.findall(run["text"])
    if armed_instance is None:
        if armed:
            problems.append(f"{name}: a fault was armed in {armed[0][0]}")
        return problems
    if [path for path, *_ in armed] != [model_path(armed_instance)]:
        problems.append(f"{name}: the fault was armed in {[path for path, *_ in armed] or 'no model'}, "
                        f"not only in {model_path(armed_instance)}")
    results = FAULT_RESULT.findall(run["text"])
    if len(results) != 1:
        problems.append(f"{name}: {len(results)} fault results printed, not one")
    else:
        path, reads, flips = results[0]
        print(f"{name}: the stuck cell was read {reads} times, {flips} of them against the stored value")
        if int(flips) == 0:
            problems.append(f"{name}: no read of the faulty word returned the stuck bit against the stored one")
    return problems


def check(options):
    fault = (options.fault, options.address, options.bit, options.value)
    if options.fault not in FLAGS:
        raise CannotRun(f"{options.fault} is not one of the nine SRAM instances")
    expected = options.expect or options.fault
    if expected not in FLAGS:
        raise CannotRun(f"{expected} is not one of the nine SRAM instances")
    expected_word = DONE | 1 << FLAGS.index(expected)

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    common.THREADS = options.threads
    database = Path(options.database).resolve()
    common.need_files(database)
    print(f"database {database}")
    print(f"  sha256 {hashlib.sha256(database.read_bytes()).hexdigest()}")
    netlist = common.netlist_of(database, work)
    macro_instances(netlist)
    fault_copy = fault_model.generate(work / "sram_fault_model.v")
    executable = build(work, netlist, fault_copy)
    print("mode: zero delay (Verilator, the kit's functional cell and SRAM models)")

    problems = []
    instance, address, bit, value = fault
    print(f"fault: {instance} address {address} bit {bit} stuck at {value}; expected flag {expected} "
          f"(MBIST {expected_word:08x})")
    final_word = None
    for start in STARTS:
        clean_name = f"fault_free.{start}"
        clean = simulate(executable, work, clean_name, start, None)
        report_run(clean_name, clean)
        problems += judge_models(clean_name, clean, None)
        if clean["verdicts"] != ["PASS"]:
            problems.append(f"{clean_name}: the bench did not end with BENCH PASS ({clean['verdicts']})")
        done = status_at_done(clean)
        if done is None:
            problems.append(f"{clean_name}: the host never read MBIST with DONE after BUSY")
        else:
            moment, word, ack = done
            print(f"{clean_name}: MBIST at DONE {word:08x} (ack {ack}) at {moment:.1f} ns, "
                  f"flags {flagged(word) or 'none'}")
            if word != DONE or ack != "1":
                problems.append(f"{clean_name}: the host read MBIST {word:08x} (ack {ack}) at DONE, "
                                f"expected {DONE:08x}")

        faulty_name = f"faulty.{start}"
        faulty = simulate(executable, work, faulty_name, start, fault)
        report_run(faulty_name, faulty)
        problems += judge_models(faulty_name, faulty, instance)
        done = status_at_done(faulty)
        if done is None:
            problems.append(f"{faulty_name}: the host never read MBIST with DONE after BUSY")
        else:
            moment, word, ack = done
            final_word = word
            print(f"{faulty_name}: MBIST at DONE {word:08x} (ack {ack}) at {moment:.1f} ns, "
                  f"flags {flagged(word) or 'none'}")
            if word != expected_word or ack != "1":
                problems.append(f"{faulty_name}: the host read MBIST {word:08x} (ack {ack}) at DONE, "
                                f"expected {expected_word:08x} ({expected} alone)")
        # the unchanged bench expects a clean part, so it must stop on the flag that the ring returned
        bench_read = END_READ.findall(faulty["text"])
        if faulty["verdicts"] != ["FAIL"] or bench_read != [f"{expected_word:08x}"]:
            problems.append(f"{faulty_name}: the bench ended {faulty['verdicts']} with MBIST "
                            f"{bench_read or 'not reported'}, expected BENCH FAIL on MBIST {expected_word:08x}")

    for problem in problems:
        print(problem)
    figure = f"{final_word:08x}" if final_word is not None else "none"
    return common.verdict(NAME, not problems, figure, f"=={expected_word:08x}")


def main():
    parser = argparse.ArgumentParser(description="MBIST on a netlist, without and with a stuck-at SRAM cell")
    parser.add_argument("database", help="routed OpenROAD .odb or gate-level Verilog")
    parser.add_argument("--fault", required=True, help="SRAM instance that gets the stuck cell")
    parser.add_argument("--address", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--value", type=int, choices=(0, 1), required=True)
    parser.add_argument("--expect", help="SRAM instance that the engine must flag (default: the faulty one)")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    common.main(NAME, "flag", lambda: check(options))


if __name__ == "__main__":
    main()
