import json
import os
import re
import shutil
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
THREADS = 4

# kit models
STDCELL_MODELS = [PDK / "libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
                  PDK / "libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
IO_MODELS = [PDK / "libs.ref/sg13g2_io/verilog/sg13g2_io.v"]
SRAM_DIR = PDK / "libs.ref/sg13g2_sram"
SRAM_MACROS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")
SRAM_MODELS = [SRAM_DIR / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [
    SRAM_DIR / f"verilog/{macro}.v" for macro in SRAM_MACROS]

# liberty corners: cells, pads, SRAMs
CORNERS = {"typ": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
           "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
           "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C", "fast_1p32V_m55C")}


class CannotRun(Exception):
    pass


def liberty(corner):
    cells, pads, memories = CORNERS[corner]
    files = [PDK / f"libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib",
             PDK / f"libs.ref/sg13g2_io/lib/sg13g2_io_{pads}.lib"]
    files += [SRAM_DIR / f"lib/{macro}_{memories}.lib" for macro in SRAM_MACROS]
    need_files(*files)
    return files


# verilator runs the kit's edge-triggered primitives with blocking updates, so a flip-flop sees the new Q of the
# flip-flop before it on the same edge, and it leaves the delayed reset of $recrem undriven, which holds every
# flip-flop in reset. netlist simulations in verilator therefore take these flip-flops, with the kit's pins and
# function.
FLIP_FLOPS = """
module sg13g2_{name} (output reg Q,{q_n} input CLK, input D, input RESET_B{scan}{set});
{q_n_assign}  always @(posedge CLK or negedge RESET_B{set_edge})
{set_branch}    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= {next};
endmodule
"""


def flip_flop_models():
    text = ""
    kinds = (("dfrbpq", (1, 2)), ("dfrbp", (1, 2)), ("sdfrbpq", (1, 2)), ("sdfrbp", (1, 2)), ("sdfbbp", (1,)))
    for base, strengths in kinds:
        scan = base.startswith("s")
        for strength in strengths:
            text += FLIP_FLOPS.format(
                name=f"{base}_{strength}", q_n="" if base.endswith("q") else " output Q_N,",
                scan=", input SCD, input SCE" if scan else "", set=", input SET_B" if "bb" in base else "",
                q_n_assign="" if base.endswith("q") else "  assign Q_N = ~Q;\n",
                set_edge=" or negedge SET_B" if "bb" in base else "",
                set_branch="    if (!SET_B)\n      Q <= 1'b1;\n    else\n" if "bb" in base else "",
                next="SCE ? SCD : D" if scan else "D")
    return text


def verilator_cell_models(work):
    # the other cells keep the kit's models, with the delayed signals of each timing check tied to their pins
    source = STDCELL_MODELS[1]
    need_files(source)
    text = source.read_text()
    replaced = set(re.findall(r"^module (sg13g2_\w+)", flip_flop_models(), re.M))
    text = re.sub(r"^module (sg13g2_\w+)\b.*?^endmodule", lambda match: "" if match[1] in replaced else match[0], text,
                  flags=re.S | re.M)
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

    def tie(match):
        names = re.findall(r"delayed_(\w+)", match.group(0))
        return match.group(0) + "".join(f"\n\tassign delayed_{name} = {name};" for name in names)

    text = re.sub(r"^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;", tie, text, flags=re.M)
    copy = Path(work) / "sg13g2_stdcell_verilator.v"
    copy.write_text(text + "\n`timescale 1ns/10ps\n" + flip_flop_models())
    return [STDCELL_MODELS[0], copy]


def verilator(top, objects, *options):
    # the kit's pad models declare pad as inout, which the pad wrappers' input ports drive (ASSIGNIN)
    return ["verilator", "--binary", "--timing", *options, "-j", str(THREADS), "--timescale", "1ns/1ps", "-Wno-fatal",
            "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
            "-Wno-ASSIGNIN", "-DFUNCTIONAL", "--top-module", top, "--Mdir", objects, "-o", "bench"]


def design():
    return json.loads((ROOT / "design.json").read_text())


def work_folder(name, given=None):
    folder = Path(given) if given else ROOT / "build" / "scripts" / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder.resolve()


def need_files(*paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CannotRun("missing " + ", ".join(missing))


def run(command, log, timeout, cwd=ROOT, env=None):
    if shutil.which(command[0]) is None:
        raise CannotRun(f"{command[0]} is not installed")
    log = Path(log)
    line = " ".join(str(part) for part in command)
    log.with_suffix(log.suffix + ".cmd").write_text(f"cd {cwd} && {line}\n")
    try:
        with open(log, "w") as output:
            result = subprocess.run([str(part) for part in command], cwd=cwd, env=env, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {timeout} s (log {log})")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CannotRun(f"{command[0]} exited with {result.returncode} (log {log})\n{tail}")
    return text


def openroad(script, log, timeout, env=None):
    return run(["openroad", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", script], log, timeout,
               env=dict(os.environ, **(env or {})))


# physical-only masters have no model and carry no signal
EXPORT = """
read_db $::env(DATABASE)
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {COVER COVER_BUMP PAD_SPACER} || [$master isFiller]} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(NETLIST)
"""


def netlist_of(path, work):
    path = Path(path).resolve()
    need_files(path)
    if path.suffix != ".odb":
        return path
    exported = work / f"{path.stem}.v"
    script = work / "export.tcl"
    script.write_text(EXPORT)
    openroad(script, work / f"{path.stem}.export.log", 1800, env={"DATABASE": str(path), "NETLIST": str(exported)})
    need_files(exported)
    return exported


def verdict(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    return 0 if passed else 1


def main(name, limit, body):
    try:
        code = body()
    except CannotRun as problem:
        print(f"{name}: cannot run: {problem}")
        verdict(name, False, "none", limit)
        code = 2
    except Exception:
        traceback.print_exc()
        print(f"{name}: crashed")
        verdict(name, False, "none", limit)
        code = 2
    sys.exit(code)
