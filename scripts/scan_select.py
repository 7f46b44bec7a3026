# Scan selects in front of spare flops, found by a three-valued evaluation of the D cone in shift mode
import gzip
import itertools
import re

from load_design import FLAVOUR_SUFFIX, liberty_files, platform_dir

SHIFT_PORTS = {"scan_en": 1, "scan_mode": 1}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
SPARE_TIE = re.compile(r"^spare_g\d+_(low|high)$")
MOST_SOURCES = 16
TOKEN = re.compile(r"\s*(\w+|.)")


def parse(text):
    """A Liberty function as a Python function of a dict of pin values (0 or 1), and its pins."""
    tokens = TOKEN.findall(text.strip())
    position = 0
    pins = set()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Precedence from the Liberty format: ' and ! bind first, then ^, then * & or a blank, then + |
    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else lambda values: int(any(term(values) for term in terms))

    def both():
        factors = [exclusive()]
        while peek() is not None and (peek() in ("*", "&") or peek() == "(" or peek() == "!" or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else lambda values: int(all(factor(values) for factor in factors))

    def exclusive():
        operands = [negated()]
        while peek() == "^":
            take()
            operands.append(negated())
        if len(operands) == 1:
            return operands[0]
        return lambda values: sum(operand(values) for operand in operands) % 2

    def negated():
        if peek() == "!":
            take()
            inner = negated()
            return lambda values: 1 - inner(values)
        inner = primary()
        while peek() == "'":
            take()
            inner = (lambda operand: lambda values: 1 - operand(values))(inner)
        return inner

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return inner
        if token in ("0", "1"):
            return lambda values, constant=int(token): constant
        if not re.match(r"\w+$", token):
            raise ValueError(f"unexpected {token!r} in function {text!r}")
        pins.add(token)
        return lambda values, pin=token: values[pin]

    function = either()
    if peek() is not None:
        raise ValueError(f"trailing {peek()!r} in function {text!r}")
    return function, sorted(pins)


class CellFunctions:
    """Output functions of the kit's combinational cells, read from its Liberty per Vt flavour."""

    def __init__(self):
        self.functions = {}
        self.flavours = set()

    def output(self, master, pin):
        flavour = FLAVOUR_SUFFIX.search(master)
        if flavour and flavour.group(1) not in self.flavours:
            self.read(flavour.group(1))
        return self.functions.get((master, pin))

    def read(self, flavour):
        self.flavours.add(flavour)
        for path in liberty_files(platform_dir(), [flavour], "SS"):
            if "_SEQ_" in path:
                continue
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as library:
                text = library.read()
            for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
                name = cell[:cell.index(")")].strip().strip('"')
                pin = None
                for found in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"', cell):
                    if found.group(1):
                        pin = found.group(1)
                    elif pin is not None:
                        self.functions[(name, pin)] = parse(found.group(2))


def known(function, pins, values):
    """The cell output over every value of its unknown inputs: 0, 1 or None where they disagree."""
    unknown = [pin for pin in pins if values.get(pin) is None]
    results = set()
    for choice in itertools.product((0, 1), repeat=len(unknown)):
        trial = dict(values)
        trial.update(zip(unknown, choice))
        results.add(function(trial))
        if len(results) > 1:
            return None
    return results.pop()


class ShiftCone:
    """Values of the nets in shift mode (scan_en and scan_mode at 1), every flop output and other
    input port unknown, and the flop or port that alone decides a given net."""

    def __init__(self, block, functions=None):
        self.block = block
        self.functions = functions or CellFunctions()
        self.values = {}
        self.instances = {}

    def driver(self, net):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if len(drivers) + len(ports) != 1:
            return None
        return drivers[0] if drivers else ports[0]

    def source(self, net):
        """The key of a flop output or input port that drives the net, or None for a gate."""
        driver = self.driver(net)
        if driver is None:
            return ("none", net.getId())
        if not hasattr(driver, "getInst"):
            return None if driver.getName() in SHIFT_PORTS else ("port", driver.getName())
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isBlock() or SEQUENTIAL.match(master.getName()):
            self.instances[inst.getId()] = inst
            return ("inst", inst.getId())
        if self.functions.output(master.getName(), driver.getMTerm().getName()) is None:
            return ("none", net.getId())
        return None

    def gate(self, net):
        """The driving cell's function, its pins and the nets on them."""
        driver = self.driver(net)
        inst = driver.getInst()
        function, pins = self.functions.output(inst.getMaster().getName(), driver.getMTerm().getName())
        nets = {}
        for pin in pins:
            iterm = inst.findITerm(pin)
            nets[pin] = iterm.getNet() if iterm is not None else None
        return function, pins, nets

    def value(self, net):
        """The net's value in shift mode with every source unknown, memoized over the block."""
        if net is None:
            return None
        if net.getId() in self.values:
            return self.values[net.getId()]
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getId() in self.values and self.values[current.getId()] != "busy":
                stack.pop()
                continue
            driver = self.driver(current)
            if driver is not None and not hasattr(driver, "getInst") and driver.getName() in SHIFT_PORTS:
                self.values[current.getId()] = SHIFT_PORTS[driver.getName()]
                stack.pop()
                continue
            if self.source(current) is not None:
                self.values[current.getId()] = None
                stack.pop()
                continue
            function, pins, nets = self.gate(current)
            waiting = [other for other in nets.values()
                       if other is not None and other.getId() not in self.values]
            if waiting and self.values.get(current.getId()) != "busy":
                self.values[current.getId()] = "busy"
                stack.extend(waiting)
                continue
            # A net still busy here closes a loop, which stays unknown
            inputs = {pin: (self.values.get(other.getId()) if other is not None else None) for pin, other in nets.items()}
            inputs = {pin: (None if value == "busy" else value) for pin, value in inputs.items()}
            self.values[current.getId()] = known(function, pins, inputs)
            stack.pop()
        return self.values[net.getId()]

    def deciding(self, net):
        """The unknown sources that the net's value depends on, and the nets on the way."""
        sources, cone, stack = set(), set(), [net]
        while stack:
            current = stack.pop()
            if current is None or current.getId() in cone or self.value(current) is not None:
                continue
            cone.add(current.getId())
            key = self.source(current)
            if key is not None:
                sources.add(key)
                continue
            function, pins, nets = self.gate(current)
            inputs = {pin: self.value(other) for pin, other in nets.items()}
            for pin in pins:
                if inputs[pin] is not None:
                    continue
                low, high = dict(inputs, **{pin: 0}), dict(inputs, **{pin: 1})
                others = [other for other in pins if other != pin and inputs[other] is None]
                for choice in itertools.product((0, 1), repeat=len(others)):
                    low.update(zip(others, choice))
                    high.update(zip(others, choice))
                    if function(low) != function(high):
                        stack.append(nets[pin])
                        break
        return sources, cone

    def forced(self, net, key, level, cone, memo):
        """The net's value with one source set to level, the rest of the sources unknown."""
        if net is None:
            return None
        base = self.value(net)
        if base is not None or net.getId() not in cone:
            return base
        if net.getId() in memo:
            return memo[net.getId()]
        memo[net.getId()] = None
        source = self.source(net)
        if source is not None:
            memo[net.getId()] = level if source == key else None
            return memo[net.getId()]
        function, pins, nets = self.gate(net)
        inputs = {pin: self.forced(other, key, level, cone, memo) for pin, other in nets.items()}
        memo[net.getId()] = known(function, pins, inputs)
        return memo[net.getId()]

    def select(self, net):
        """The source that alone decides the net in shift mode, as (key, net driven by it,
        inverting), or None and the reason."""
        constant = self.value(net)
        if constant is not None:
            return None, f"is {constant} with scan_en = 1"
        sources, cone = self.deciding(net)
        deciding = []
        # A select leaves one source or a few, so a wide functional cone is not tried source by source
        for key in sorted(sources, key=str) if len(sources) <= MOST_SOURCES else []:
            if key[0] == "none":
                continue
            low = self.forced(net, key, 0, cone, {})
            high = self.forced(net, key, 1, cone, {})
            if low is not None and high is not None and low != high:
                deciding.append((key, low == 1))
        if len(deciding) != 1:
            names = sorted(self.name(key) for key in sources)
            return None, (f"depends on {len(sources)} sources with scan_en = 1 ({', '.join(names[:4])}"
                          f"{', ...' if len(names) > 4 else ''}), not on one flop or port alone")
        key, inverting = deciding[0]
        return (key, self.source_net(net, key, cone), inverting), None

    def source_net(self, net, key, cone):
        seen, stack = set(), [net]
        while stack:
            current = stack.pop()
            if current is None or current.getId() in seen or current.getId() not in cone:
                continue
            seen.add(current.getId())
            source = self.source(current)
            if source == key:
                return current
            if source is None:
                stack.extend(self.gate(current)[2].values())
        return None

    def name(self, key):
        kind, handle = key
        if kind == "port":
            return f"port {handle}"
        if kind == "inst":
            return self.instances[handle].getName()
        return "an undriven or unknown net"


def tied(inst):
    """True while every signal input but the clock is on a spare group's tie net and every
    output is open."""
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND") or mterm.getName() == "CLK":
            continue
        net = iterm.getNet()
        if iterm.isInputSignal() and (net is None or not SPARE_TIE.match(net.getName())):
            return False
        if iterm.isOutputSignal() and net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            return False
    return True
