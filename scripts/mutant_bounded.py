#!/usr/bin/env python3
"""Bounded check of a mutant job of tests/mutants: the unit as written against the mutant's
copy, both from a start of zeros, the reset held for its ticks and every input free after it.
Prints the depth checked without a difference, or the step of the first difference."""
import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("job")
parser.add_argument("out")
parser.add_argument("--cycles", type=int, help="clock cycles checked after the reset, else the job's")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

job = pathlib.Path(arguments.job)
name = job.stem
out = pathlib.Path(arguments.out).resolve()


def fail(message):
    print(f"bounded {name}: FAIL ({message})")
    sys.exit(1)


keys = {}
edits = []
for line in job.read_text().split("\n"):
    if not line or line.startswith("#"):
        continue
    key, _, value = line.partition(" ")
    if key in ("edit", "find", "replace"):
        edits.append((key, value))
    else:
        keys[key] = value
for key in ("unit", "files", "clocks", "reset"):
    if key not in keys:
        fail(f"{job} lacks {key}")
if len(keys["clocks"].split()) != 1:
    fail("one clock only")

unit = keys["unit"]
files = keys["files"].split()
clock = keys["clocks"]
reset_port, reset_level, reset_ticks = keys["reset"].split()
cycles = arguments.cycles or int(keys.get("cycles", "12"))
depth = 2 * (int(reset_ticks) + cycles) + 2
# held inputs, a whole port or one bit of it (name[bit]=value)
holds = {}
for hold in keys.get("hold", "").split():
    port, value = hold.split("=")
    bit = None
    if port.endswith("]"):
        port, bit = port[:-1].split("[")
        bit = int(bit)
    holds.setdefault(port, {})[bit] = int(value)

# mutant copies, as the proof job makes them
shutil.rmtree(out, ignore_errors=True)
(out / "mutant").mkdir(parents=True)
mutant_files = list(files)
copy = None
find = None
for key, value in edits:
    if key == "edit":
        words = value.split()
        copy = out / "mutant" / (words[2] if len(words) == 3 and words[1] == "as" else pathlib.Path(words[0]).name)
        if not copy.exists():
            shutil.copy(words[0], copy)
        if len(words) == 3:
            mutant_files.append(str(copy))
        else:
            mutant_files = [str(copy) if f == words[0] else f for f in mutant_files]
    elif key == "find":
        find = value.replace("\\n", "\n")
    else:
        text = copy.read_text()
        if text.count(find) != 1:
            fail(f"the text to replace occurs {text.count(find)} times in {copy}")
        copy.write_text(text.replace(find, value.replace("\\n", "\n")))

# the clock gate cell in a form without a latch, and the SRAM as the benches model it; the
# units' own assertions are left out, since their inputs are free here
# The cell stays a box through the front end, which flattens all that it elaborates.
stub = out / "clock_gate_cell.sv"
stub.write_text("(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (\n  input  logic CLK,\n  input  logic ENA,\n"
                "  input  logic SE,\n  output logic GCLK\n);\nendmodule\n")
models = [str(stub), "tb/models/fakeram_256x64.sv"]
cell = pathlib.Path("tests/mutants/clock_gate_cell.il").resolve()


def read(files_list):
    listed = " ".join(str(pathlib.Path(f).resolve()) for f in models + files_list)
    return (f"read_slang --top {unit} {listed}\nread_rtlil -overwrite {cell}\nhierarchy -top {unit}\nproc\n"
            "flatten\nchformal -remove\nmemory\nopt_clean\n"
            "select -assert-none t:ICGx1_ASAP7_75t_R t:$dlatch\n")


script = (read(files) + f"rename {unit} gold\ndesign -stash gold\n" + read(mutant_files)
          + f"rename {unit} gate\ndesign -stash gate\n"
          + "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
          + "miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter\nhierarchy -top miter\n"
          + f"write_json {out}/miter.json\nwrite_rtlil {out}/miter.il\n")
(out / "miter.ys").write_text(script)
result = subprocess.run(["yosys", "-q", "-s", str(out / "miter.ys")], capture_output=True, text=True)
(out / "miter.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    fail(f"yosys, see {out}/miter.log")

ports = json.loads((out / "miter.json").read_text())["modules"]["miter"]["ports"]
inputs = {port: len(data["bits"]) for port, data in ports.items() if data["direction"] == "input"}
for port in [f"in_{clock}", f"in_{reset_port}"] + [f"in_{port}" for port in holds]:
    if port not in inputs:
        fail(f"the unit has no input {port[3:]}")

# harness: the clock toggles every step, the reset is held for its ticks from a start of
# zeros, the held inputs stay, every other input is free
lines = ["module harness ("]
free = [port for port in inputs if port not in (f"in_{clock}", f"in_{reset_port}") and None not in holds.get(port[3:], {})]
lines += [f"  input [{inputs[port] - 1}:0] {port}," for port in free]
lines += [f"  input free_reset", ");", "", "  reg clock = 1'b0;", "  reg [7:0] ticks = 8'd0;",
          "  reg reset_taken = 1'b0;", "  wire trigger;"]
lines += [f"  wire [{len(data['bits']) - 1}:0] {port};" for port, data in ports.items()
          if data["direction"] == "output" and port.startswith("gold_")]
lines += [f"  reg [{inputs[port] - 1}:0] {port}_taken = '0;" for port in free]
lines += [f"  wire [{inputs['in_' + port] - 1}:0] in_{port}_taken = {bits[None]};" for port, bits in holds.items()
          if None in bits]
lines += ["", "  always @($global_clock) clock <= !clock;", "",
          "  // inputs change only after a rising edge, as from the registers of a neighbour",
          "  always @(posedge clock) begin", "    if (ticks != 8'd255) ticks <= ticks + 8'd1;",
          "    reset_taken <= free_reset;"]
lines += [f"    {port}_taken <= {port};" for port in free]
lines += ["  end", "", "  miter u_miter (", f"    .in_{clock}(clock),",
          f"    .in_{reset_port}(ticks < 8'd{reset_ticks} ? 1'b{reset_level} : reset_taken),"]
lines += [f"    .in_{port}({inputs['in_' + port]}'d{bits[None]})," for port, bits in holds.items() if None in bits]


def driven(port):
    bits = holds.get(port[3:], {})
    if not bits:
        return f"{port}_taken"
    return "{" + ", ".join(f"1'b{bits[b]}" if b in bits else f"{port}_taken[{b}]"
                           for b in reversed(range(inputs[port]))) + "}"


lines += [f"    .{port}({driven(port)})," for port in free]
outputs = {port: len(data["bits"]) for port, data in ports.items() if data["direction"] == "output" and port.startswith("gold_")}
lines += [f"    .{port}({port})," for port in outputs]
lines += ["    .trigger(trigger)", "  );", ""]
if "environment" in keys:
    lines += [pathlib.Path(keys["environment"]).read_text()]
lines += ["",
          "  always @(*) if (ticks > 8'd" + reset_ticks + ") assert (!trigger);", "", "endmodule", ""]
(out / "harness.v").write_text("\n".join(lines))

(out / "bounded.sby").write_text(f"""[options]
mode bmc
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
read_rtlil miter.il
read_verilog -formal harness.v
prep -top harness
setundef -undriven -init -zero
async2sync

[files]
{out}/miter.il
{out}/harness.v
""")
try:
    result = subprocess.run(["sby", "-f", "bounded.sby"], cwd=out, capture_output=True, text=True,
                            timeout=arguments.timeout)
    log = result.stdout + result.stderr
except subprocess.TimeoutExpired as expired:
    log = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
    (out / "sby.log").write_text(log)
    steps = re.findall(r"Checking assertions in step (\d+)", log)
    # the last step named was still being checked
    reached = ((int(steps[-1]) - 1) // 2 - int(reset_ticks)) if steps else 0
    print(f"bounded {name}: no difference in {max(reached, 0)} clock cycles after the reset, time-out after {arguments.timeout} s")
    sys.exit(1)
(out / "sby.log").write_text(log)
steps = re.findall(r"Checking assertions in step (\d+)", log)
if "DONE (PASS" in log:
    print(f"bounded {name}: no difference in {cycles} clock cycles after the reset ({depth} steps)")
    sys.exit(0)
if "Assert failed" in log or "DONE (FAIL" in log:
    print(f"bounded {name}: difference at step {steps[-1] if steps else '?'}, trace in {out}/bounded/engine_0")
    sys.exit(1)
fail(f"no verdict, see {out}/sby.log")
