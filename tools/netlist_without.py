# A copy of a netlist whose top module has the given outputs as inner wires, for the equivalence
# check: python3 netlist_without.py IN OUT TOP PORT..
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
if not start:
    sys.exit(f"netlist: no module {top} in {source}")
end = text.index("endmodule", start.start())
module = text[start.start():end]
header_end = module.index(");")
header = module[:header_end]
body = module[header_end:]
for port in ports:
    header, found = re.subn(r"\s*\\?" + re.escape(port) + r"\s*,|,\s*\\?" + re.escape(port) + r"\s*(?=$)", "", header)
    body, declared = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?" + re.escape(port) + r"\s*;)", r"\1wire\2", body, flags=re.M)
    if not found or not declared:
        sys.exit(f"netlist: output {port} of {top} not found")
open(target, "w").write(text[:start.start()] + header + body + text[end:])
