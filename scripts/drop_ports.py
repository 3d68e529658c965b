#!/usr/bin/env python3
import argparse
import re
import sys


def split_names(text):
    return [name.strip() for name in text.split(",") if name.strip()]


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((?P<list>.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise ValueError(f"module {top} not found")
    names = split_names(header["list"])
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"not ports of {top}: {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start("list")] + kept + text[header.end("list"):]

    body_start = header.start("list") + len(kept)
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    declared = set()

    def redeclare(match):
        range_text = match["range"] or ""
        names = split_names(match["names"])
        dropped = [name for name in names if name in ports]
        if not dropped:
            return match.group(0)
        if match["kind"] != "output":
            raise ValueError(f"{' '.join(dropped)} is not an output")
        declared.update(dropped)
        lines = []
        kept_names = [name for name in names if name not in ports]
        if kept_names:
            lines.append(f"output {range_text}{', '.join(kept_names)};")
        lines.append(f"wire {range_text}{', '.join(dropped)};")
        return "\n  ".join(lines)

    declaration = re.compile(r"\b(?P<kind>output|input|inout)\s+(?:wire\s+)?(?P<range>\[[^\]]*\]\s*)?(?P<names>[^;]*);")
    body = declaration.sub(redeclare, body)
    if declared != set(ports):
        raise ValueError(f"no declaration found for {' '.join(sorted(set(ports) - declared))}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of the top module of a flat netlist into plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    try:
        text = drop_ports(open(args.netlist).read(), args.top, args.port)
    except (OSError, ValueError) as error:
        print(f"drop_ports: {args.netlist}: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
