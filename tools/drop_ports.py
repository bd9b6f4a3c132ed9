import re
import sys

module = sys.argv[1]
ports = sys.argv[2:]
text = sys.stdin.read()

header = re.search(r"module\s+\\?" + re.escape(module) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"module {module} not found")

names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"ports not in the header of {module}: {' '.join(missing)}")

kept = ",\n    ".join(name for name in names if name not in ports)
body = text[header.end():]

# the dropped outputs stay as wires, so the chain ends keep their drivers
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"no single output declaration of {port}")

sys.stdout.write(text[:header.start()] + f"module {module} (\n    {kept}\n);" + body)
