"""Writes a JSON file as a Tcl value: objects as dicts, arrays as lists, true and false as 1 and 0.

Usage: python3 flow/json_tcl.py IN.json > OUT.tcl
"""
import json
import sys


def quoted(text):
    return "{" + text + "}" if text and all(c not in text for c in "{}\\") else (
        '"' + "".join("\\" + c if c in '\\"[]${}' else c for c in text) + '"')


def tcl(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return quoted(value)
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}" if value else "{}"
    if isinstance(value, dict):
        return "{" + " ".join(quoted(str(k)) + " " + tcl(v) for k, v in value.items()) + "}" if value else "{}"
    if value is None:
        return "{}"
    raise SystemExit(f"json_tcl.py: cannot write {type(value).__name__}")


with open(sys.argv[1]) as f:
    text = tcl(json.load(f))
print(text[1:-1] if text.startswith("{") and text.endswith("}") else text)
