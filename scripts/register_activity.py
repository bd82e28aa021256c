#!/usr/bin/env python3
# Register and SRAM activity at the workload

import argparse
import json
import re
import sys
from collections import defaultdict

TOP = "calw_me_activity_top"
DUT = TOP + ".bench.dut"
PROBES = TOP + ".probes"
FLOPS = ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre")
LATCHES = ("$dlatch", "$adlatch", "$dlatchsr", "$sr")
GATE_CELL = "sg13g2_slgcp_1"
VECTOR_BITS = 11


def fail(message):
    print(f"register_activity: FAIL {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"register_activity: {message}", flush=True)


# Reads whose result the consumer takes, from reading the RTL
# The n-2 pair reads each step twice for an aligned candidate, and align_line then takes only the
# held first word (calw_match.sv:244, 305). A cross-check path fetches the right word of every
# line, which its taps need only for an odd or unaligned half vector (calw_cross_path.sv:133, 222).
RIGHT_NEEDED = "({path}.half_x[2:0] != 3'd0 || {path}.vector_x[0])"
READ_USE = {
    "u_window_n.u_sram_even": (
        "|u_match.ref_n_load",
        "loads a row of the field n reference block (calw_match.sv:334)"),
    "u_window_n2.u_sram_even": (
        "u_match.issue && (!u_match.next_step[0] || u_match.next_shift != 3'd0)",
        "first word of a step, or second word of an unaligned candidate (calw_match.sv:244, 321)"),
    "u_window_n2.g_split.u_sram_odd": (
        "u_match.issue && (!u_match.next_step[0] || u_match.next_shift != 3'd0)",
        "as the even macro, both read in every step"),
    "u_window_n1.u_sram_even": (
        "{path}.left_macro ? {path}.read_right && " + RIGHT_NEEDED + " : {path}.read_left",
        "left word always, right word only for an odd or unaligned half vector (calw_cross_path.sv:133, 222)"),
    "u_window_n1.g_split.u_sram_odd": (
        "{path}.left_macro ? {path}.read_left : {path}.read_right && " + RIGHT_NEEDED,
        "as the even macro"),
    "u_window_n3.u_sram_even": (
        "{path}.left_macro ? {path}.read_right && " + RIGHT_NEEDED + " : {path}.read_left",
        "as n-1"),
    "u_window_n3.g_split.u_sram_odd": (
        "{path}.left_macro ? {path}.read_left : {path}.read_right && " + RIGHT_NEEDED,
        "as n-1"),
    "u_vector_band.u_sram": (
        "u_candidates.prepare_stage[2]",
        "both halves clamped into the temporal candidates (calw_candidates.sv:232)"),
}
CROSS_PATHS = {"u_window_n1": "u_cross_check.u_path_a", "u_window_n3": "u_cross_check.u_path_b"}

# Enables for registers that the RTL loads at every edge, read from their consumers
# A delayed enable is the expression one clk edge earlier: a macro read in one cycle reaches its
# capture register at the next edge (calw_window.sv:37).
PROPOSED = {
    "u_decision.queue_data": ("push || pop", False, "the queue holds its entries unless it pushes or pops"),
    "u_decision.queue_valid": ("push || pop", False, "as queue_data"),
    "u_window_n.rd_data_even": ("rd_en_even", True, "capture only after a read"),
    "u_window_n1.rd_data_even": ("rd_en_even", True, "capture only after a read"),
    "u_window_n1.rd_data_odd": ("rd_en_odd", True, "capture only after a read"),
    "u_window_n2.rd_data_even": ("rd_en_even", True, "capture only after a read"),
    "u_window_n2.rd_data_odd": ("rd_en_odd", True, "capture only after a read"),
    "u_window_n3.rd_data_even": ("rd_en_even", True, "capture only after a read"),
    "u_window_n3.rd_data_odd": ("rd_en_odd", True, "capture only after a read"),
    "u_vector_band.rd_data": ("rd_en", True, "capture only after a read"),
    "u_match.abs_q": ("select_tag.valid", False, "accum takes abs_q only under diff_tag.valid, the next tag"),
    "u_sequencer.discard": ("(compare && !aligned) || discard != '0", False, "the pulse clears itself"),
}

# Signals of the special counts and of the measured window
WINDOW_PROBES = {
    "core_running": "core_rst_n",
    "vout_transfer": "vout_valid && vout_ready",
    "burst_start": "u_match.start_burst",
    "block_issue": "u_match.block_issue",
    "cross_start": "u_match.cross_start",
    "band_read": "u_candidates.band_rd_en",
}
EXTRA_TRACE = ["u_match.select_vector"]


# Elaborated registers

def load_design(path):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read the elaborated design {path}: {error}")
    module = design.get("modules", {}).get("calw_me")
    if module is None:
        fail(f"{path} holds no calw_me")
    cells = module["cells"]
    nets = module["netnames"]

    bit_names = defaultdict(list)
    for name, net in nets.items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if upto else position)
                bit_names[bit].append(name if width == 1 else f"{name}[{index}]")

    for port in ("clk", "hclk"):
        if port not in nets:
            fail(f"the elaborated design has no port {port}")
    roots = {nets["clk"]["bits"][0]: "clk", nets["hclk"]["bits"][0]: "hclk"}

    # Follow the buffers that the front end puts on port connections
    buffered = {}
    for cell in cells.values():
        if cell["type"] in ("$buf", "$pos"):
            for source, sink in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                buffered[sink] = source

    def driver(bit):
        seen = 0
        while bit in buffered and seen < 100:
            bit = buffered[bit]
            seen += 1
        return bit

    # Clock gates by their gated clock bit
    gates = {}
    for name, cell in cells.items():
        if cell["type"] != GATE_CELL:
            continue
        connections = cell["connections"]
        wrapper = name.rsplit(".", 1)[0]
        root = roots.get(driver(connections["CLK"][0]))
        if root is None:
            fail(f"clock gate {name} is not fed by clk or hclk")
        enable_bit = connections["GATE"][0]
        enables = []
        for _ in range(100):
            enables += [n for n in bit_names.get(enable_bit, []) if not n.startswith(wrapper + ".")]
            if enable_bit not in buffered:
                break
            enable_bit = buffered[enable_bit]
        if isinstance(enable_bit, str):
            enables.append(f"constant {enable_bit}")
        gates[driver(connections["GCLK"][0])] = {
            "path": wrapper,
            "root": root,
            "enable": enables[0] if enables else "(constant)",
        }

    # Flops grouped by the register that drives them
    groups = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in LATCHES:
            fail(f"latch {name} in the RTL, which this count does not handle")
        if kind not in FLOPS:
            continue
        if not name.startswith("$driver$"):
            fail(f"flop {name} carries no register name")
        register = name[len("$driver$"):]
        while register not in nets:
            cut = max(register.rfind("."), register.rfind("["))
            if cut <= 0:
                fail(f"flop {name} matches no register net")
            register = register[:cut]
        clock_bit = driver(cell["connections"]["CLK"][0])
        if clock_bit in roots:
            clock = {"root": roots[clock_bit], "gate": None}
        elif clock_bit in gates:
            clock = {"root": gates[clock_bit]["root"], "gate": gates[clock_bit]["path"]}
        else:
            fail(f"register {register} has a clock that is neither a port nor a clock gate")
        source = cell.get("attributes", {}).get("src", "")
        match = re.match(r"(.+?):(\d+)", source)
        if not match:
            fail(f"register {register} has no source location")
        group = groups.setdefault(register, {
            "name": register,
            "bits": 0,
            "net_bits": len(nets[register]["bits"]),
            "root": clock["root"],
            "gate": clock["gate"],
            "file": match.group(1),
            "blocks": set(),
        })
        if (group["root"], group["gate"]) != (clock["root"], clock["gate"]):
            fail(f"register {register} mixes clocks")
        group["bits"] += len(cell["connections"]["Q"])
        group["blocks"].add(int(match.group(2)))

    for group in groups.values():
        if group["bits"] > group["net_bits"]:
            fail(f"register {group['name']} has more flop bits than its net")
        group["blocks"] = sorted(group["blocks"])

    srams = sorted(name.rsplit(".", 1)[0] for name, cell in cells.items() if cell["type"].startswith("RM_IHPSG13"))
    gate_list = {gate["path"]: gate for gate in gates.values()}
    return groups, gate_list, srams


# RTL load conditions

ALWAYS = re.compile(r"^always_ff\s*@\s*\((.*)\)\s*begin$")
IF = re.compile(r"^if\s*\((.*)\)\s*begin$")
ELSE_IF = re.compile(r"^end\s+else\s+if\s*\((.*)\)\s*begin$")
ELSE = re.compile(r"^end\s+else\s+begin$")
FOR = re.compile(r"^for\s*\(\s*(?:int\s+|integer\s+|genvar\s+)?(\w+)\s*=.*\)\s*begin(\s*:\s*\w+)?$")
CASE = re.compile(r"^(?:unique\s+|priority\s+)?case\s*\((.*)\)$")
ITEM = re.compile(r"^(.+?)\s*:\s*begin$")
IDENTIFIER = re.compile(r"(?<![\w.'$])\b([A-Za-z_]\w*)\b")


def operand(text):
    return text if re.fullmatch(r"[\w.\[\]:']+", text) else f"({text})"


class Source:
    def __init__(self, path):
        self.path = path
        try:
            raw = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.lines = [re.sub(r"//.*$", "", text).strip() for text in raw]
        text = "\n".join(self.lines)
        self.generate_labels = set(re.findall(r"begin\s*:\s*(\w+)", text))
        self.enums = {}
        for body in re.findall(r"typedef\s+enum[^{]*\{([^}]*)\}", text):
            value = 0
            for entry in body.split(","):
                entry = entry.strip()
                if not entry:
                    continue
                name, _, assigned = entry.partition("=")
                if assigned.strip():
                    value = int(re.sub(r"^\d*'[dD]", "", assigned.strip().replace("_", "")), 0)
                self.enums[name.strip()] = value
                value += 1
        self.sites = []
        self.errors = []
        for index, line in enumerate(self.lines):
            if line.startswith("always_ff"):
                self.parse_always(index)

    def parse_always(self, index):
        match = ALWAYS.match(self.lines[index])
        if not match:
            self.errors.append(f"{self.path}:{index + 1}: always_ff header not understood")
            return
        resets = set(re.findall(r"negedge\s+(\w+)", match.group(1)))
        stack = [{"kind": "block", "chain": [], "terms": [], "line": index + 1}]
        statement = ""
        statement_line = 0
        position = index + 1
        while stack and position < len(self.lines):
            number = position + 1
            line = self.lines[position]
            position += 1
            if not line:
                continue
            if statement:
                statement += " " + line
                if statement.endswith(";"):
                    self.add_site(statement, statement_line, stack)
                    statement = ""
                continue
            top = stack[-1]
            if match := ELSE_IF.match(line):
                frame = stack.pop()
                chain = frame.get("chain", []) + [(match.group(1), number)]
                stack.append(self.branch(chain, True, resets, number))
            elif ELSE.match(line):
                frame = stack.pop()
                stack.append(self.branch(frame.get("chain", []), False, resets, number))
            elif match := IF.match(line):
                stack.append(self.branch([(match.group(1), number)], True, resets, number))
            elif match := FOR.match(line):
                stack.append({"kind": "for", "terms": [], "loop": match.group(1), "line": number})
            elif match := CASE.match(line):
                stack.append({"kind": "case", "terms": [], "subject": match.group(1), "items": [], "line": number})
            elif top["kind"] == "case" and (match := ITEM.match(line)):
                label = match.group(1)
                subject = top["subject"]
                if label == "default":
                    terms = [(item, False, number) for item in top["items"]]
                else:
                    item = " || ".join(f"{operand(subject)} == {operand(value.strip())}" for value in label.split(","))
                    top["items"].append(item)
                    terms = [(item, True, number)]
                stack.append({"kind": "item", "terms": terms, "line": number})
            elif line == "endcase":
                if stack[-1]["kind"] != "case":
                    self.errors.append(f"{self.path}:{number}: endcase without case")
                    return
                stack.pop()
            elif line == "end":
                stack.pop()
            elif line.startswith("assert"):
                continue
            elif "<=" in line:
                statement_line = number
                if line.endswith(";"):
                    self.add_site(line, number, stack)
                else:
                    statement = line
            else:
                self.errors.append(f"{self.path}:{number}: statement not understood: {line}")

    @staticmethod
    def branch(chain, last_positive, resets, number):
        terms = []
        reset_branch = False
        for position, (condition, line) in enumerate(chain):
            positive = last_positive and position == len(chain) - 1
            is_reset = re.fullmatch(r"[!~]\s*(\w+)", condition.strip())
            if is_reset and is_reset.group(1) in resets:
                reset_branch = reset_branch or positive
                continue
            terms.append((condition, positive, line))
        return {"kind": "if", "chain": chain, "terms": terms, "reset": reset_branch, "line": number}

    def add_site(self, statement, number, stack):
        target = statement.split("<=", 1)[0].strip()
        names = re.findall(r"[A-Za-z_]\w*", target) if target.startswith("{") else [re.match(r"\w+", target).group(0)]
        terms = [term for frame in stack for term in frame["terms"]]
        loops = {frame["loop"] for frame in stack if frame["kind"] == "for"}
        reset = any(frame.get("reset") for frame in stack)
        guard = next((frame["line"] for frame in reversed(stack) if frame["terms"]), None)
        for name in names:
            self.sites.append({
                "name": name,
                "line": number,
                "terms": terms,
                "loops": loops,
                "reset": reset,
                "guard": guard,
            })


def load_condition(group, source):
    base = re.sub(r"\[.*$", "", group["name"].rsplit(".", 1)[-1])
    sites = [site for site in source.sites if site["name"] == base]
    if not sites:
        fail(f"register {group['name']} has no assignment that the RTL parser found in {source.path}")
    active = [site for site in sites if not site["reset"]]
    if not active:
        fail(f"register {group['name']} is assigned only under reset in {source.path}")
    alternatives = []
    approximated = False
    for site in active:
        terms = []
        for condition, positive, _ in site["terms"]:
            used = set(IDENTIFIER.findall(condition))
            if used & site["loops"]:
                approximated = True
                continue
            if (condition, positive) not in terms:
                terms.append((condition, positive))
        if terms not in alternatives:
            alternatives.append(terms)
    alternatives = simplify(alternatives)
    guards = sorted({f"{source.path}:{site['guard']}" for site in active if site["guard"]})
    lines = sorted({site["line"] for site in active})
    if any(not terms for terms in alternatives):
        return {"enable": None, "guards": guards, "lines": lines, "approximated": approximated}
    texts = [" && ".join(term_text(text, positive) for text, positive in terms) for terms in alternatives]
    if len(texts) > 1:
        texts = [f"({text})" if len(terms) > 1 else text for text, terms in zip(texts, alternatives)]
    enable = " || ".join(texts)
    return {"enable": enable, "guards": guards, "lines": lines, "approximated": approximated}


def term_text(text, positive):
    text = operand(text)
    return text if positive else f"!{text}"


def simplify(alternatives):
    alternatives = [list(terms) for terms in alternatives]
    changed = True
    while changed:
        changed = False
        for first in alternatives:
            for second in alternatives:
                if first is second:
                    continue
                common = set(first)
                other = set(second)

                # Absorb an alternative that another one implies
                if common <= other:
                    alternatives.remove(second)
                    changed = True
                    break

                # Drop the negation of a term that the other alternative adds alone
                extra = common - other
                if len(extra) == 1:
                    text, positive = next(iter(extra))
                    if (text, not positive) in other:
                        second.remove((text, not positive))
                        changed = True
                        break
            if changed:
                break
    return alternatives


def hierarchical(expression, scope, enums):
    expression = re.sub(r"\b([A-Za-z_]\w*)\s*'\(", "(", expression)

    def replace(match):
        name = match.group(1)
        if name in enums:
            return str(enums[name])
        return f"{scope}.{name}"

    return IDENTIFIER.sub(replace, expression)


def module_scope(register, source):
    parts = re.findall(r"[^.\[]+(?:\[[^\]]*\])?", register)
    path = parts[:-1]
    while path and re.sub(r"\[.*$", "", path[-1]) in source.generate_labels:
        path.pop()
    return ".".join([DUT] + path)


# Prepare

def prepare(arguments):
    out = arguments.out
    groups, gates, srams = load_design(arguments.design)
    progress(f"{len(groups)} register groups, {sum(g['bits'] for g in groups.values())} flop bits, "
             f"{len(gates)} clock gates, {len(srams)} SRAMs")

    rejected = set()
    try:
        rejected = set(open(f"{out}/rejected.txt").read().split())
    except OSError:
        pass
    if arguments.lint_log:
        previous = json.load(open(f"{out}/probes.json"))
        line_probes = {int(line): name for line, name in previous["lines"].items()}
        found = 0
        for line in open(arguments.lint_log):
            for number in re.findall(r"%Error[^:]*: \S*probes\.sv:(\d+):", line):
                if int(number) in line_probes:
                    rejected.add(line_probes[int(number)])
                    found += 1
        if not found:
            fail(f"Verilator rejected the build outside the probes, see {arguments.lint_log}")
        with open(f"{out}/rejected.txt", "w") as handle:
            handle.write("\n".join(sorted(rejected)) + "\n")
        progress(f"{len(rejected)} probes dropped after Verilator rejected them")

    # Read each module once
    sources = {}
    for group in groups.values():
        if group["file"] not in sources:
            sources[group["file"]] = Source(group["file"])
    errors = [error for source in sources.values() for error in source.errors]
    if errors:
        fail("RTL not parsed: " + "; ".join(errors[:5]))

    # Probe every load condition
    probes = {}
    expressions = {}

    def add_probe(kind, expression, domain, delayed=False):
        key = (expression, domain, delayed)
        if key in expressions:
            return expressions[key]
        name = f"{kind}_{len(probes)}"
        probes[name] = {"expression": expression, "domain": domain, "delayed": delayed}
        expressions[key] = name
        return name

    for name in sorted(groups):
        group = groups[name]
        source = sources[group["file"]]
        condition = load_condition(group, source)
        group.update(condition)
        group["probe"] = None
        if condition["enable"] is not None:
            scope = module_scope(name, source)
            expression = f"|({hierarchical(condition['enable'], scope, source.enums)})"
            probe = add_probe("enable", expression, group["root"])
            if probe in rejected:
                group["probe_rejected"] = True
            else:
                group["probe"] = probe
        group["proposed"] = None
        if name in PROPOSED:
            if condition["enable"] is not None or group["gate"]:
                fail(f"register {name} has a proposed enable but is not loaded at every clk edge")
            text, delayed, note = PROPOSED[name]
            scope = module_scope(name, source)
            expression = f"|({hierarchical(text, scope, source.enums)})"
            probe = add_probe("proposed", expression, group["root"], delayed)
            if probe in rejected:
                fail(f"Verilator rejected the proposed enable of {name}")
            shown = f"{text}, one edge earlier" if delayed else text
            group["proposed"] = {"enable": shown, "note": note, "probe": probe}

    # Probe the SRAM pins and the reads that are used
    sram_list = []
    for wrapper in srams:
        path = f"{DUT}.{wrapper}"
        entry = {
            "wrapper": wrapper,
            "access": add_probe("sram", f"{path}.enable", "clk"),
            "write": add_probe("sram", f"{path}.enable && {path}.write", "clk"),
            "read": add_probe("sram", f"{path}.enable && !{path}.write", "clk"),
            "used": None,
            "rule": "",
        }
        if wrapper in READ_USE:
            expression, rule = READ_USE[wrapper]
            window = wrapper.split(".", 1)[0]
            expression = expression.format(path=CROSS_PATHS.get(window, ""))
            expression = IDENTIFIER.sub(lambda m: f"{DUT}.{m.group(1)}", expression)
            entry["used"] = add_probe("used", expression, "clk")
            entry["rule"] = rule
        sram_list.append(entry)

    window = {key: add_probe("window", IDENTIFIER.sub(lambda m: f"{DUT}.{m.group(1)}", value), "clk")
              for key, value in WINDOW_PROBES.items()}
    missing = [name for name in list(window.values()) + [s["used"] for s in sram_list if s["used"]]
               + [s[key] for s in sram_list for key in ("access", "write", "read")] if name in rejected]
    if missing:
        fail(f"Verilator rejected probes that the SRAM and window counts need: {', '.join(missing)}")

    # Write the probe module
    lines = {}
    text = ["// Activity probes, written by scripts/register_activity.py", "", "module calw_me_activity_probes;", ""]
    for name, probe in probes.items():
        if name in rejected:
            continue
        text.append(f"  logic {name};")
        lines[len(text) + 1] = name
        if probe["delayed"]:
            text.append(f"  always_ff @(posedge {DUT}.{probe['domain']}) {name} <= {probe['expression']};")
        else:
            text.append(f"  assign {name} = {probe['expression']};")
        lines[len(text)] = name
    text += ["", "endmodule", ""]
    with open(f"{out}/probes.sv", "w") as handle:
        handle.write("\n".join(text))
    with open(f"{out}/probes.json", "w") as handle:
        json.dump({"lines": lines}, handle)

    # Trace registers, gated clocks and probes only
    trace = ["`verilator_config", 'tracing_off -scope "*"']
    for name in ("clk", "hclk"):
        trace.append(f'tracing_on -scope "{DUT}.{name}"')
    for name in sorted(groups):
        trace.append(f'tracing_on -scope "{DUT}.{name}"')
    for path in sorted(gates):
        trace.append(f'tracing_on -scope "{DUT}.{path}.gated_clk"')
    for name in EXTRA_TRACE:
        trace.append(f'tracing_on -scope "{DUT}.{name}"')
    trace.append(f'tracing_on -scope "{PROBES}.*"')
    with open(f"{out}/trace.vlt", "w") as handle:
        handle.write("\n".join(trace) + "\n")

    plan = {
        "groups": [groups[name] for name in sorted(groups)],
        "gates": gates,
        "probes": {name: probe for name, probe in probes.items() if name not in rejected},
        "srams": sram_list,
        "window": window,
    }
    with open(f"{out}/plan.json", "w") as handle:
        json.dump(plan, handle, indent=1)
    probed = sum(1 for g in groups.values() if g["probe"])
    conditioned = sum(1 for g in groups.values() if g["enable"] is not None)
    progress(f"{conditioned} groups have a load condition, {probed} of them probed, "
             f"{len(probes) - len(rejected)} probes in {out}/probes.sv")


# Trace analysis

class Trace:
    def __init__(self, plan, expected_vectors):
        self.plan = plan
        self.expected = expected_vectors
        self.values = {}
        self.changes = []
        self.time = 0
        self.active = False
        self.done = False
        self.start_time = None
        self.end_time = None
        self.edges = {"clk": 0, "hclk": 0}
        self.transfers = 0
        self.first_transfer_edge = None

    def bind(self, names):
        codes = {}
        for code, name in names:
            codes.setdefault(name, code)
        missing = []

        def code_of(name):
            code = codes.get(name)
            if code is None:
                missing.append(name)
            return code

        self.clk = code_of(f"{DUT}.clk")
        self.hclk = code_of(f"{DUT}.hclk")
        self.gate_codes = {}
        for path in self.plan["gates"]:
            code = code_of(f"{DUT}.{path}.gated_clk")
            self.gate_codes.setdefault(code, []).append(path)
        self.gate_edges = {path: 0 for path in self.plan["gates"]}
        self.probe_codes = {}
        for name, probe in self.plan["probes"].items():
            code = code_of(f"{PROBES}.{name}")
            self.probe_codes.setdefault(code, []).append(name)
        self.probe_domain = {}
        for code, names_of_code in self.probe_codes.items():
            self.probe_domain[code] = self.plan["probes"][names_of_code[0]]["domain"]
        self.probe_code = {name: code for code, names_of_code in self.probe_codes.items() for name in names_of_code}
        self.enabled = defaultdict(int)
        self.high_since = {}
        self.register_codes = defaultdict(list)
        for group in self.plan["groups"]:
            code = code_of(f"{DUT}.{group['name']}")
            group["code"] = code
            group["gate_code"] = None
            if group["gate"]:
                group["gate_code"] = codes.get(f"{DUT}.{group['gate']}.gated_clk")
            group["probe_code"] = self.probe_code.get(group["probe"]) if group["probe"] else None
            proposed = group["proposed"]
            group["proposed_code"] = self.probe_code.get(proposed["probe"]) if proposed else None
            group["changing"] = 0
            group["off_edge"] = 0
            group["violations"] = 0
            group["proposed_violations"] = 0
            self.register_codes[code].append(group)
        self.select_vector = code_of(f"{DUT}.u_match.select_vector")
        self.entry_vector = code_of(f"{DUT}.u_match.entry_vector")
        self.band_address = code_of(f"{DUT}.u_candidates.band_rd_addr")
        if missing:
            fail(f"{len(missing)} signals missing from the trace, first {missing[0]}")
        window = self.plan["window"]
        self.window_code = {key: self.probe_code[name] for key, name in window.items()}

        # Special counts
        self.block_vectors = []
        self.bursts = 0
        self.repeated_bursts = 0
        self.aligned_bursts = 0
        self.cross_starts = 0
        self.repeated_entries = 0
        self.band_reads = 0
        self.band_repeats = 0
        self.last_band_address = None

    def sample_clk_edge(self):
        values = self.values
        code = self.window_code
        if values.get(code["burst_start"]) == "1":
            vector = values.get(self.select_vector)
            self.bursts += 1
            if vector in self.block_vectors:
                self.repeated_bursts += 1
            elif vector.endswith("000"):
                self.aligned_bursts += 1
            self.block_vectors.append(vector)
        if values.get(code["block_issue"]) == "1":
            self.block_vectors = []
        if values.get(code["cross_start"]) == "1":
            entries = values.get(self.entry_vector, "")
            entries = entries.rjust(len(entries) + (-len(entries)) % VECTOR_BITS, "0")
            slices = [entries[i:i + VECTOR_BITS] for i in range(0, len(entries), VECTOR_BITS)]
            self.cross_starts += 1
            self.repeated_entries += len(slices) - len(set(slices))
        if values.get(code["band_read"]) == "1":
            address = values.get(self.band_address)
            self.band_reads += 1
            if address == self.last_band_address:
                self.band_repeats += 1
            self.last_band_address = address
        if values.get(code["vout_transfer"]) == "1":
            self.transfers += 1
            if self.first_transfer_edge is None:
                self.first_transfer_edge = self.edges["clk"]
            if self.transfers == self.expected:
                self.done = True

    def flush(self):
        changes = self.changes
        if not changes:
            return
        values = self.values
        clk_rise = False
        hclk_rise = False
        gates_rising = set()
        for code, value in changes:
            if value == "1" and values.get(code) == "0":
                if code == self.clk:
                    clk_rise = True
                elif code == self.hclk:
                    hclk_rise = True
                if code in self.gate_codes:
                    gates_rising.add(code)

        if self.active:
            if clk_rise:
                self.edges["clk"] += 1
                self.sample_clk_edge()
            if hclk_rise:
                self.edges["hclk"] += 1
            for code in gates_rising:
                for path in self.gate_codes[code]:
                    self.gate_edges[path] += 1
            rose = {"clk": clk_rise, "hclk": hclk_rise}
            for code, value in changes:
                old = values.get(code)
                if old == value:
                    continue
                for group in self.register_codes.get(code, ()):
                    if group["gate_code"] is not None:
                        on_edge = group["gate_code"] in gates_rising
                    else:
                        on_edge = rose[group["root"]]
                    if on_edge:
                        group["changing"] += 1
                        if group["probe_code"] is not None and values.get(group["probe_code"]) == "0":
                            group["violations"] += 1
                        if group["proposed_code"] is not None and values.get(group["proposed_code"]) == "0":
                            group["proposed_violations"] += 1
                    else:
                        group["off_edge"] += 1
                if code in self.probe_codes:
                    domain = self.probe_domain[code]
                    if old == "1":
                        self.enabled[code] += self.edges[domain] - self.high_since[code]
                    if value == "1":
                        self.high_since[code] = self.edges[domain]

        for code, value in changes:
            values[code] = value
        changes.clear()

        if not self.active and not self.done and values.get(self.window_code["core_running"]) == "1":
            self.active = True
            self.start_time = self.time
            for code in self.probe_codes:
                if values.get(code) == "1":
                    self.high_since[code] = 0
        if self.active and self.done:
            self.active = False
            self.end_time = self.time
            for code in self.probe_codes:
                if values.get(code) == "1":
                    self.enabled[code] += self.edges[self.probe_domain[code]] - self.high_since[code]

    def read(self, path):
        try:
            stream = open(path, "r", buffering=1 << 22)
        except OSError as error:
            fail(f"trace missing: {error}")
        names = []
        scope = []
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                names.append((words[3], ".".join(scope + [words[4]])))
            elif words[0] == "$enddefinitions":
                break
        else:
            fail(f"trace {path} ends inside its header")
        self.bind(names)
        progress(f"trace header read, {len(names)} signals")

        changes = self.changes
        count = 0
        for line in stream:
            first = line[0]
            if first == "b":
                space = line.find(" ")
                if space < 0 or not line.endswith("\n"):
                    fail(f"trace line not parsed at {self.time} ps: {line.strip()[:60]}")
                changes.append((line[space + 1:-1], line[1:space]))
            elif first == "#":
                self.flush()
                if self.done and not self.active:
                    break
                self.time = int(line[1:])
                count += 1
                if count % 200000 == 0:
                    progress(f"trace at {self.time / 1e6:.1f} us, {self.edges['clk']} clk edges, "
                             f"{self.transfers} vectors")
            elif first in "01":
                if not line.endswith("\n"):
                    fail(f"trace line not parsed at {self.time} ps: {line.strip()[:60]}")
                changes.append((line[1:-1], first))
            elif first in "xzXZ":
                fail(f"unknown value in the trace at {self.time} ps: {line.strip()}")
            elif not line.strip() or first == "$":
                continue
            else:
                fail(f"trace line not parsed at {self.time} ps: {line.strip()[:60]}")
        else:
            self.flush()
        stream.close()
        if self.start_time is None:
            fail("the core never left reset in the trace")
        if not self.done or self.end_time is None:
            fail(f"the trace ends after {self.transfers} of {self.expected} vectors")


def analyse(arguments):
    out = arguments.out
    plan = json.load(open(f"{out}/plan.json"))

    # Read the bench result
    try:
        log = open(arguments.log).read()
    except OSError as error:
        fail(f"cannot read the bench log: {error}")
    if not re.search(r"^BENCH PASS$", log, re.M) or "BENCH FAIL" in log:
        fail(f"the bench did not print BENCH PASS, see {arguments.log}")
    match = re.search(r"case workload: (\d+) periods, (\d+) vectors", log)
    if not match:
        fail("the bench log gives no vector count")
    vectors = int(match.group(2))
    figure = re.search(r"^FIGURE cycles_per_vector (\S+)", log, re.M)
    progress(f"bench passed, {vectors} vectors, cycles per vector {figure.group(1) if figure else 'not printed'}")

    trace = Trace(plan, vectors)
    trace.read(arguments.trace)
    clk_edges = trace.edges["clk"]
    hclk_edges = trace.edges["hclk"]
    progress(f"window {trace.start_time / 1e6:.3f} to {trace.end_time / 1e6:.3f} us, "
             f"{clk_edges} clk and {hclk_edges} hclk edges")

    off_edge = [g for g in plan["groups"] if g["off_edge"]]
    if off_edge:
        fail(f"{len(off_edge)} registers change off their clock edges, first {off_edge[0]['name']}")

    # Per register group
    rows = []
    for group in plan["groups"]:
        if group["gate"]:
            clocked = trace.gate_edges[group["gate"]]
            gate = plan["gates"][group["gate"]]
            clock = f"{gate['root']} gated by {group['gate']} ({gate['enable']})"
        else:
            clocked = trace.edges[group["root"]]
            clock = group["root"]
        if group["changing"] > clocked:
            fail(f"register {group['name']} changes more often than its clock rises")
        enabled = ""
        saving = ""
        violations = ""
        if group["probe"]:
            enabled = trace.enabled[trace.probe_code[group["probe"]]]
            violations = group["violations"]
            if not group["gate"]:
                saving = group["bits"] * (clocked - enabled)
        proposed = group["proposed"]
        proposed_columns = {"proposed_enable": "", "proposed_edges": "", "proposed_changes_while_false": "",
                            "proposed_saving_bit_edges": ""}
        if proposed:
            proposed_edges = trace.enabled[trace.probe_code[proposed["probe"]]]
            proposed_columns = {
                "proposed_enable": f"{proposed['enable']} ({proposed['note']})",
                "proposed_edges": proposed_edges,
                "proposed_changes_while_false": group["proposed_violations"],
                "proposed_saving_bit_edges": group["bits"] * (clocked - proposed_edges),
            }
        if group["enable"] is None:
            condition = "none, loads at every edge"
        else:
            condition = group["enable"] + (" (loop terms dropped)" if group["approximated"] else "")
            if group.get("probe_rejected"):
                condition += " (not probed)"
        instance = group["name"].split(".", 1)[0] if "." in group["name"] else "calw_me"
        rows.append({
            "group": group["name"],
            "instance": instance,
            "bits": group["bits"],
            "clock": clock,
            "clock_edges": clocked,
            "changing_edges": group["changing"],
            "kept_bit_edges": group["bits"] * (clocked - group["changing"]),
            "assigned_at": ", ".join(f"{group['file']}:{line}" for line in group["lines"][:4]),
            "guard_at": ", ".join(group["guards"][:4]),
            "load_condition": condition,
            "condition_edges": enabled,
            "changes_while_false": violations,
            "gated_saving_bit_edges": saving,
            **proposed_columns,
        })
    rows.sort(key=lambda row: (-row["kept_bit_edges"], row["group"]))
    columns = list(rows[0].keys())
    with open(f"{out}/registers.tsv", "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")

    # Per SRAM
    sram_rows = []
    for sram in plan["srams"]:
        counts = {key: trace.enabled[trace.probe_code[sram[key]]] for key in ("access", "read", "write")}
        used = trace.enabled[trace.probe_code[sram["used"]]] if sram["used"] else None
        sram_rows.append({
            "sram": sram["wrapper"],
            "enable_cycles": counts["access"],
            "reads": counts["read"],
            "writes": counts["write"],
            "enable_per_vector": f"{counts['access'] / vectors:.2f}",
            "reads_per_vector": f"{counts['read'] / vectors:.2f}",
            "writes_per_vector": f"{counts['write'] / vectors:.2f}",
            "reads_used": used if used is not None else "",
            "reads_used_per_vector": f"{used / vectors:.2f}" if used is not None else "",
            "use_rule": sram["rule"],
        })
    with open(f"{out}/srams.tsv", "w") as handle:
        columns = list(sram_rows[0].keys())
        handle.write("\t".join(columns) + "\n")
        for row in sram_rows:
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")

    write_summary(out, plan, trace, rows, sram_rows, vectors, figure.group(1) if figure else "not printed")
    progress(f"wrote {out}/registers.tsv, {out}/srams.tsv and {out}/summary.txt")


def table(headers, body, aligns):
    widths = [max(len(str(x)) for x in [header] + [row[i] for row in body]) for i, header in enumerate(headers)]
    lines = []
    for row in [headers] + body:
        cells = []
        for i, value in enumerate(row):
            value = str(value)
            cells.append(value.rjust(widths[i]) if aligns[i] == "r" else value.ljust(widths[i]))
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def write_summary(out, plan, trace, rows, sram_rows, vectors, figure):
    clk_edges = trace.edges["clk"]
    hclk_edges = trace.edges["hclk"]
    text = []
    total_bits = sum(row["bits"] for row in rows)
    clk_bits = sum(row["bits"] for row in rows if row["clock"] == "clk")
    clocked = sum(row["bits"] * row["clock_edges"] for row in rows)
    kept = sum(row["kept_bit_edges"] for row in rows)
    text.append("Register and SRAM activity, workload run")
    text.append("")
    text.append(f"Window: from the release of the core reset ({trace.start_time / 1e6:.3f} us) to the clk edge "
                f"that transfers vector {vectors} at vout ({trace.end_time / 1e6:.3f} us).")
    text.append(f"clk edges {clk_edges}, hclk edges {hclk_edges}, vectors {vectors}, "
                f"clk edges per vector {clk_edges / vectors:.2f}, first vector at clk edge {trace.first_transfer_edge}, "
                f"bench FIGURE cycles_per_vector {figure}.")
    text.append(f"Flop bits {total_bits} in {len(rows)} register groups, {clk_bits} of them on clk without a gate. "
                f"Clocked bit-edges {clocked}, of which {kept} ({100 * kept / clocked:.1f}%) keep their value.")
    text.append("")

    text.append("Top 40 register groups by bit-edges clocked while keeping the value")
    body = []
    for row in rows[:40]:
        if row["load_condition"].startswith("none"):
            guard = "every edge" if row["clock"] in ("clk", "hclk") else "gate only"
        else:
            guard = row["guard_at"].split(",")[0].replace("rtl/", "")
        body.append([row["group"], row["bits"], short_clock(row["clock"]), row["clock_edges"], row["changing_edges"],
                     row["kept_bit_edges"], guard, row["changes_while_false"] if row["changes_while_false"] != "" else "-"])
    text.append(table(["group", "bits", "clock", "edges", "changing", "kept bit-edges", "load condition at",
                       "changes while false"], body, "lrlrrrlr"))
    text.append("")

    text.append("Per-module totals")
    modules = defaultdict(lambda: [0, 0, 0, 0])
    for row in rows:
        entry = modules[row["instance"]]
        entry[0] += row["bits"]
        entry[1] += row["bits"] if row["clock"] == "clk" else 0
        entry[2] += row["bits"] * row["clock_edges"]
        entry[3] += row["kept_bit_edges"]
    body = [[name, bits, clk_bits, total, keep, f"{100 * keep / kept:.1f}"]
            for name, (bits, clk_bits, total, keep) in sorted(modules.items(), key=lambda item: -item[1][3])]
    text.append(table(["instance", "bits", "bits on ungated clk", "clocked bit-edges", "kept bit-edges", "% of kept"],
                      body, "lrrrrr"))
    text.append("")

    text.append("SRAMs")
    body = [[row["sram"], row["enable_cycles"], row["reads"], row["writes"], row["enable_per_vector"],
             row["reads_per_vector"], row["writes_per_vector"], row["reads_used"], row["reads_used_per_vector"]]
            for row in sram_rows]
    text.append(table(["sram", "enabled", "reads", "writes", "enabled/vector", "reads/vector", "writes/vector",
                       "reads used", "used/vector"], body, "lrrrrrrrr"))
    text.append("")
    text.append(f"n-2 candidate bursts {trace.bursts}, of which {trace.repeated_bursts} repeat a vector already read "
                f"for the same block and {trace.aligned_bursts} others are aligned (second word of each step unused). "
                f"Skipping the repeats and the unused second words would leave out "
                f"{8 * trace.repeated_bursts + 4 * trace.aligned_bursts} of the pair's "
                f"{sum(int(r['reads']) for r in sram_rows if r['sram'].startswith('u_window_n2.'))} reads.")
    text.append(f"Cross-check starts {trace.cross_starts}, with {trace.repeated_entries} of "
                f"{trace.cross_starts * len(plan_entries(plan))} entries that repeat an earlier entry's vector. "
                f"Band reads {trace.band_reads}, of which {trace.band_repeats} read the same word as the read before.")
    text.append("")

    text.append("Proposed enables for registers that the RTL loads at every edge (read from the RTL, then measured)")
    body = [[row["group"], row["bits"], row["proposed_edges"], row["proposed_saving_bit_edges"],
             row["proposed_changes_while_false"], row["proposed_enable"][:80]]
            for row in rows if row["proposed_enable"]]
    text.append(table(["group", "bits", "enable edges", "saved bit-edges", "changes while false", "enable"],
                      body, "lrrrrl"))
    text.append("")

    text.append("Gating candidates by load condition, on clk without a gate")
    shared = defaultdict(lambda: {"groups": [], "bits": 0, "saving": 0, "violations": 0, "enabled": 0, "at": ""})
    for row in rows:
        if row["gated_saving_bit_edges"] == "":
            continue
        key = (row["instance"], row["load_condition"])
        entry = shared[key]
        entry["groups"].append(row["group"].split(".")[-1])
        entry["bits"] += row["bits"]
        entry["saving"] += row["gated_saving_bit_edges"]
        entry["violations"] += row["changes_while_false"]
        entry["enabled"] = row["condition_edges"]
        entry["at"] = entry["at"] or row["guard_at"]
    body = []
    for (instance, condition), entry in sorted(shared.items(), key=lambda item: -item[1]["saving"]):
        if entry["saving"] <= 0:
            continue
        body.append([instance, ", ".join(entry["groups"])[:60], entry["bits"], entry["enabled"], entry["saving"],
                     entry["violations"], entry["at"].split(",")[0], condition[:90]])
    text.append(table(["instance", "groups", "bits", "enable edges", "saved bit-edges", "changes while false",
                       "guard", "load condition"], body, "llrrrrll"))
    text.append("")
    with open(f"{out}/summary.txt", "w") as handle:
        handle.write("\n".join(text))


def plan_entries(plan):
    group = next(g for g in plan["groups"] if g["name"] == "u_match.entry_vector")
    return range(group["bits"] // VECTOR_BITS)


def short_clock(clock):
    return clock.split(" (")[0].replace(" gated by ", " via ")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--design", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--lint-log")
    command = commands.add_parser("analyse")
    command.add_argument("--out", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--trace", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        analyse(arguments)


if __name__ == "__main__":
    main()
