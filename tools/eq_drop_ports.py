import re
import sys

source, target = sys.argv[1], sys.argv[2]
ports = sys.argv[3:]
text = open(source).read()

# TOP MODULE HEADER
# The placed netlist holds one module; its port list ends at the first ");".
header_end = text.index(");") + 2
header = text[:header_end]
body = text[header_end:]

for port in ports:
    header, count = re.subn(r"\s*\b" + re.escape(port) + r"\b,?", "", header, count=1)
    if count != 1:
        sys.exit(f"port {port} not in the module header")
    header = re.sub(r",(\s*\);)$", r"\1", header)

    # The port's net stays as a plain wire inside the module.
    body, count = re.subn(r"^(\s*)output(\s+(\[[^]]*\]\s+)?" + re.escape(port) + r";)", r"\1wire\2", body, count=1,
                          flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"output {port} not declared")

open(target, "w").write(header + body)
