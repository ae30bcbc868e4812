#!/usr/bin/env python3
# ===========================================================================
# rename.py : copy of the RTL with its own modules renamed
# ===========================================================================

import argparse
import pathlib
import re
import sys

# Block and line comments, replaced by blanks of the same length so that the
# search below never matches inside them and offsets stay valid
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATION = re.compile(r"\bmodule\s+([A-Za-z_]\w*)")


def blank_comments(text):
    return COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def rename(text, names, suffix):
    code = blank_comments(text)
    alternatives = "|".join(sorted(names, key=len, reverse=True))

    # A declaration, or an instantiation: the module name at the start of a
    # statement, then a parameter list or an instance name and its port list
    pattern = re.compile(
        rf"(?:(?<=\bmodule)(\s+)|(?<=[;\n])(\s*))\b({alternatives})\b"
        rf"(?=\s*(?:#|[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)?\(|\(|;))")
    pieces = []
    start = 0
    count = 0
    for match in pattern.finditer(code):
        pieces.append(text[start:match.start(3)])
        pieces.append(match.group(3) + suffix)
        start = match.end(3)
        count += 1
    pieces.append(text[start:])
    renamed = "".join(pieces)

    # Any name left over (a signal or a construct not handled above) stops
    # the copy, because it would bind to the other copy's module.
    leftover = re.compile(rf"\b({alternatives})\b(?!{re.escape(suffix)})")
    left = [match.group(1) for match in leftover.finditer(blank_comments(renamed))]
    return renamed, count, left


def main():
    parser = argparse.ArgumentParser(description="copy RTL files with their own modules renamed")
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    sources = {path: pathlib.Path(path).read_text() for path in args.files}
    names = set()
    for text in sources.values():
        names.update(DECLARATION.findall(blank_comments(text)))
    if not names:
        sys.exit("rename: no module declared in the given files")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    total = 0
    for path, text in sources.items():
        renamed, count, left = rename(text, names, args.suffix)
        if left:
            sys.exit(f"rename: {path}: names not renamed: {', '.join(sorted(set(left)))}")
        target = out / pathlib.Path(path).name
        target.write_text(renamed)
        written.append(str(target))
        total += count
    print(f"rename: {len(names)} modules, {total} names replaced, {len(written)} files in {out}")


if __name__ == "__main__":
    main()
