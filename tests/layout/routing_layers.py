import re
import sys

# Signal wiring above the top routing layer, read from the routed DEF's NETS section. Port pins are left
# out: each signal port's pin is its bond pad, which the kit draws on TopMetal2.
ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
VIAS_UP_TO_METAL5 = re.compile(r"^Via[1-4]_")

def_path = sys.argv[1]
nets = 0
wires = 0
high = []
in_nets = False
net = None
with open(def_path) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            in_nets = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
            in_nets = False
            continue
        if not in_nets:
            continue
        if words[0] == "-":
            net = words[1]
            nets += 1
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layer = words[index + 1]
                wires += 1
                if layer not in ALLOWED:
                    high.append(f"{net} on {layer}")
                for token in words[index + 2:]:
                    if re.match(r"^[A-Za-z]", token) and token not in ("RECT", "MASK", "VIRTUAL") \
                            and not VIAS_UP_TO_METAL5.match(token):
                        high.append(f"{net} through via {token}")

if nets == 0 or wires == 0:
    print(f"FAIL  routing_layers  no routed signal net in the NETS section of {def_path}")
    sys.exit(1)
verdict = "PASS" if not high else "FAIL"
example = f", e.g. {high[0]}" if high else ""
print(f"{verdict}  routing_layers  {len(high)} signal wires or vias above Metal5 in {nets} nets and {wires} segments{example}")
sys.exit(0 if not high else 1)
