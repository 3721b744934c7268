import re
import sys
from collections import Counter

KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.instances = []


def statements(text):
    # escaped names end at white space and may hold any printable character
    # except white space, so a semicolon can only end a statement
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read(paths):
    modules = {}
    current = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for statement in statements(text):
            words = statement.split(None, 1)
            head = words[0]
            if head == "module":
                name = words[1].split("(", 1)[0].strip()
                if name in modules:
                    raise ValueError(f"{path}: module {name} is defined twice")
                current = Module(name)
                modules[name] = current
                continue
            if head.startswith("endmodule"):
                current = None
                # endmodule is not followed by a semicolon, so the next
                # module's header shares this statement
                rest = statement[len("endmodule"):].strip()
                if rest.startswith("module"):
                    name = rest.split(None, 1)[1].split("(", 1)[0].strip()
                    current = Module(name)
                    modules[name] = current
                continue
            if current is None:
                raise ValueError(f"{path}: text outside a module: {statement[:60]}")
            if head in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$",
                                 statement, re.S)
                if not match:
                    raise ValueError(f"{path}: unread port declaration: {statement[:60]}")
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                for name in match.group(4).split(","):
                    current.ports.append((match.group(1), name.strip(), width))
                continue
            if head in KEYWORDS:
                continue
            match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if not match:
                raise ValueError(f"{path}: unread statement in {current.name}: {statement[:60]}")
            current.instances.append((match.group(1), match.group(2)))
    return modules


def leaf_masters(modules, top):
    if top not in modules:
        raise ValueError(f"no module {top} in the netlist")
    counts = Counter()
    for master, _ in modules[top].instances:
        if master in modules:
            counts.update(leaf_masters(modules, master))
        else:
            counts[master] += 1
    return counts


if __name__ == "__main__":
    found = read(sys.argv[2:])
    for master, count in sorted(leaf_masters(found, sys.argv[1]).items()):
        print(count, master)
