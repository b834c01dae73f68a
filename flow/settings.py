import pathlib
import re

LINE = re.compile(r"^set\s+(\w+)\s+(.+?)\s*$")


def value(text):
    if text.startswith("{") and text.endswith("}"):
        return [value(word) for word in text[1:-1].split()]
    for kind in (int, float):
        try:
            return kind(text)
        except ValueError:
            pass
    return text


def load(*names):
    folder = pathlib.Path(__file__).parent / "settings"
    found = {}
    for name in names:
        for line in (folder / f"{name}.tcl").read_text().splitlines():
            match = LINE.match(line.strip())
            if match:
                found[match.group(1)] = value(match.group(2))
    return found
