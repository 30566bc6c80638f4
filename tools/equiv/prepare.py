# Equivalence job writer

import argparse
import pathlib
import re
import shutil
import string
import sys


def fail(message):
    print(f"prepare: {message}", file=sys.stderr)
    sys.exit(2)


# Take outputs off the netlist's top module
# A removed output stays as a wire, so that the cells that drive it still connect.
def remove_outputs(text, top, names):
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    for name in names:
        if name not in ports:
            fail(f"the netlist's {top} has no port {name}")
    kept = [port for port in ports if port not in names]
    text = text[:header.start()] + f"module {top} (" + ",\n    ".join(kept) + ");" + text[header.end():]
    for name in names:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(name)}\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {name};", text, count=1)
        if count != 1:
            fail(f"no output declaration of {name}")
    return text


# Keep some bits of an output on the top module
# The port keeps its name with the kept bits, and the whole bus stays as a wire under a new name,
# so that its drivers still connect. Pin names and escaped names are left alone.
def narrow_output(text, top, name, msb, lsb):
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"no end of module {top}")
    whole = f"{name}_whole"
    if re.search(rf"\b{re.escape(whole)}\b", text):
        fail(f"the name {whole} is taken")
    body = re.sub(rf"\\\S+|(?<![.\w$\\]){re.escape(name)}\b",
                  lambda match: match.group(0) if match.group(0).startswith("\\") else whole,
                  text[header.end():end])
    declaration = re.compile(rf"^(\s*)output\s+\[(\d+):(\d+)\]\s+{re.escape(whole)}\s*;", re.M)
    found = declaration.search(body)
    if not found:
        fail(f"no output bus {name}")
    high, low = int(found.group(2)), int(found.group(3))
    if not (low <= lsb <= msb <= high):
        fail(f"{name}[{msb}:{lsb}] is not inside [{high}:{low}]")
    body = re.sub(rf"^\s*wire\s+\[\d+:\d+\]\s+{re.escape(whole)}\s*;\n", "", body, flags=re.M)
    indent = found.group(1).lstrip("\n")
    body = declaration.sub(
        f"{found.group(1)}output [{msb - lsb}:0] {name};\n{indent}wire [{high}:{low}] {whole};\n"
        f"{indent}assign {name} = {whole}[{msb}:{lsb}];", body, count=1)
    return text[:header.end()] + body + text[end:]


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--template", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--library", action="append", default=[])
parser.add_argument("--remove-output", action="append", default=[])
parser.add_argument("--narrow-output", action="append", default=[], metavar="NAME=MSB:LSB")
parser.add_argument("--budget", type=int, required=True)
parser.add_argument("--threads", type=int, required=True)
arguments = parser.parse_args()

folder = pathlib.Path(arguments.folder)
inputs = folder / "in"
boxes = inputs / "reference.v.boxes"
for needed in (pathlib.Path(arguments.netlist), inputs / "reference.v", boxes):
    if not needed.is_file():
        fail(f"missing {needed}")

# Copy the netlist
print(f"prepare: netlist {arguments.netlist}")
netlist = pathlib.Path(arguments.netlist).read_text()
if arguments.remove_output:
    netlist = remove_outputs(netlist, arguments.top, arguments.remove_output)
    print(f"prepare: outputs taken off: {' '.join(arguments.remove_output)}")

# Narrow outputs on both sides
# The synthesis stages are narrowed the same way below, or the checker leaves them out as hints.
narrowed = []
for entry in arguments.narrow_output:
    match = re.fullmatch(r"(\w+)=(\d+):(\d+)", entry)
    if not match:
        fail(f"cannot read --narrow-output {entry}")
    narrowed.append((match.group(1), int(match.group(2)), int(match.group(3))))
if narrowed:
    reference_file = inputs / "reference.v"
    reference = reference_file.read_text()
    for name, msb, lsb in narrowed:
        netlist = narrow_output(netlist, arguments.top, name, msb, lsb)
        reference = narrow_output(reference, arguments.top, name, msb, lsb)
        print(f"prepare: output {name} narrowed to [{msb}:{lsb}] in the netlist and the reference")
    reference_file.write_text(reference)
(inputs / "netlist.v").write_text(netlist)

# Copy the synthesis stages
# The stages instantiate the black boxes as library cells, so each copy gets the box modules
# of the reference, or the checker cannot read it as a hint.
stages = pathlib.Path(arguments.stages)
if not stages.is_dir():
    fail(f"no synthesis stages in {stages}")
hints = inputs / "stages"
shutil.rmtree(hints, ignore_errors=True)
shutil.copytree(stages, hints)
box_modules = re.findall(r"^module\s+(\w+)", boxes.read_text(), re.M)
for stage in sorted(hints.glob("*.v")):
    text = stage.read_text()
    original = text
    missing = [name for name in box_modules
               if re.search(rf"^\s*\\?{name}\s", text, re.M) and not re.search(rf"^module\s+{name}\b", text, re.M)]
    if missing:
        text = text + "\n" + boxes.read_text()
    for name, msb, lsb in narrowed:
        text = narrow_output(text, arguments.top, name, msb, lsb)
    if text != original:
        stage.write_text(text)
print(f"prepare: hints from {stages}, boxes {' '.join(box_modules) or 'none'}")

# Write the job
for library in arguments.library:
    if not pathlib.Path(library).is_file():
        fail(f"missing library {library}")
job = string.Template(pathlib.Path(arguments.template).read_text()).substitute(
    top=arguments.top,
    libraries=", ".join(f"'{library}'" for library in arguments.library),
    threads=arguments.threads,
    budget=arguments.budget,
)
(folder / "job.yaml").write_text(job)
print(f"prepare: wrote {folder / 'job.yaml'}")
