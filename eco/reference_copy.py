#!/usr/bin/env python3
"""Writes a copy of the released RTL with every module renamed, to run beside a changed design."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

SOURCE_SUFFIXES = (".sv", ".v")

# Comments and strings are left alone, so that only code is renamed
LEXEMES = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.S)
IDENTIFIER = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")


def patched_rtl(rtl, patches, work):
    shutil.copytree(rtl, os.path.join(work, "rtl"))
    for patch in patches:
        with open(patch) as text:
            result = subprocess.run(["patch", "-d", work, "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                     "--quiet"], stdin=text, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply to {rtl}:\n{result.stdout}{result.stderr}")
    return os.path.join(work, "rtl")


def split_code(text):
    """Pairs of (is_code, piece) that join back into the text."""
    pieces, start = [], 0
    for match in LEXEMES.finditer(text):
        pieces.append((True, text[start:match.start()]))
        pieces.append((False, match.group(0)))
        start = match.end()
    pieces.append((True, text[start:]))
    return pieces


def defined_modules(texts):
    names = {}
    for path, text in texts.items():
        for is_code, piece in split_code(text):
            if is_code:
                for name in re.findall(r"\bmodule\s+([A-Za-z_]\w*)", piece):
                    if name in names:
                        sys.exit(f"module {name} is defined in {names[name]} and {path}")
                    names[name] = path
    return names


def renamed(piece, names, prefix):
    alternatives = "|".join(sorted(names, key=len, reverse=True))

    # Declarations and end labels
    piece = re.sub(rf"\b(module\s+)({alternatives})\b", rf"\g<1>{prefix}\g<2>", piece)
    piece = re.sub(rf"\b(endmodule\s*:\s*)({alternatives})\b", rf"\g<1>{prefix}\g<2>", piece)

    # Instantiations, with parameters or an instance name on the same line
    instance = rf"(?m)^(\s*)({alternatives})(?=\s*(#|[A-Za-z_]\w*\s*(\[[^\]\n]*\]\s*)?\())"
    return re.sub(instance, rf"\g<1>{prefix}\g<2>", piece)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--prefix", default="reference_")
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="*")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        source = patched_rtl(args.rtl, args.patches, work)
        paths = sorted(path for path in glob.glob(os.path.join(source, "*")) if path.endswith(SOURCE_SUFFIXES))
        texts = {}
        for path in paths:
            with open(path) as text:
                texts[os.path.basename(path)] = text.read()

    names = defined_modules(texts)
    if not names:
        sys.exit(f"no module is defined in {args.rtl}")

    # Every use of a module's name left in the code after renaming is one the patterns missed
    outputs = {}
    missed = []
    for file, text in texts.items():
        pieces = [renamed(piece, names, args.prefix) if is_code else piece for is_code, piece in split_code(text)]
        outputs[file] = "".join(pieces)
        for is_code, piece in split_code(outputs[file]):
            if not is_code:
                continue
            for match in IDENTIFIER.finditer(piece):
                if match.group(0) in names:
                    missed.append(f"{file}: {match.group(0)}")
    if missed:
        sys.exit("names of modules not renamed:\n  " + "\n  ".join(missed))

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for file, text in outputs.items():
        with open(os.path.join(args.out, file), "w") as out:
            out.write(text)
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.writelines(os.path.join(args.out, file) + "\n" for file in outputs)

    print(f"reference: {len(names)} modules in {len(outputs)} files renamed with {args.prefix}, "
          f"from {args.rtl} and {len(args.patches)} patches, in {args.out}")


if __name__ == "__main__":
    main()
