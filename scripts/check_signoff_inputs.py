#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_signoff_inputs.py  Build outputs a sign-off configuration reads
# ---------------------------------------------------------------------------
"""Check that a make target builds every file that a sign-off configuration
names under build/.

The configuration and the files it includes are read as TOML, and every
string value that starts with "build/" is taken as a build output. make's
database for the target (make -p -q, which runs no recipe) gives each
rule's prerequisites, normal and order-only; the outputs that the target
reaches through them are its closure. A layout stage writes NAME.def with
NAME.odb, so a DEF counts as built where its database is in the closure.

Every build output of the configuration must be in the closure, or the
check fails and names it. It fails too where make's database can't be
read, where the target is not in it, or where the configuration names no
build output at all.
"""

import argparse
import os
import re
import subprocess
import sys
import tomllib


def fail(message):
    print(f"signoff-inputs: {message}", file=sys.stderr)
    sys.exit(1)


def config_strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from config_strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from config_strings(item)


def build_outputs(config, seen):
    """Build outputs named by a configuration and by the files it includes."""
    path = os.path.normpath(config)
    if path in seen:
        return set()
    seen.add(path)
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {path}: {error}")
    outputs = set()
    included_files = data.get("include", [])
    if isinstance(included_files, str):
        included_files = [included_files]
    for included in included_files:
        outputs |= build_outputs(included, seen)
    for text in config_strings(data):
        if text.startswith("build/"):
            outputs.add(os.path.normpath(text))
    return outputs


RULE = re.compile(r"^([^#\t\s][^:=]*?)::?(?![=])\s*(.*)$")


def make_rules(makefile, target, directory):
    """Prerequisites of each file that make's database lists."""
    command = ["make", "--no-print-directory", "-p", "-q"]
    if makefile:
        command += ["-f", makefile]
    command.append(target)
    try:
        result = subprocess.run(command, cwd=directory, capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"can't run {' '.join(command)}: {error}")
    if result.returncode not in (0, 1):
        fail(f"{' '.join(command)} ended with {result.returncode}: {result.stderr.strip()[-400:]}")
    text = result.stdout
    if "\n# Files\n" not in text:
        fail(f"{' '.join(command)} printed no '# Files' section")
    files = text.split("\n# Files\n", 1)[1]
    files = files.split("\n# files hash-table stats", 1)[0]
    rules = {}
    for line in files.splitlines():
        match = RULE.match(line)
        if not match:
            continue
        name, rest = match.group(1).strip(), match.group(2)
        if " " in name:
            continue
        normal, _, order_only = rest.partition("|")
        prerequisites = normal.split() + order_only.split()
        rules.setdefault(os.path.normpath(name), set()).update(os.path.normpath(p) for p in prerequisites)
    return rules


def closure(rules, target):
    reached = set()
    stack = [target]
    while stack:
        name = stack.pop()
        if name in reached:
            continue
        reached.add(name)
        stack.extend(rules.get(name, ()))
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="sign-off configuration (TOML)")
    parser.add_argument("--target", required=True, help="make target that must build its outputs")
    parser.add_argument("--makefile", help="makefile, where not the folder's own")
    parser.add_argument("--directory", default=".", help="folder to run make and read the configuration in")
    args = parser.parse_args()

    os.chdir(args.directory)
    outputs = build_outputs(args.config, set())
    if not outputs:
        fail(f"{args.config} names no file under build/")
    rules = make_rules(args.makefile, args.target, ".")
    if args.target not in rules:
        fail(f"make's database has no rule for {args.target}")
    reached = closure(rules, args.target)

    missing = []
    for output in sorted(outputs):
        if output in reached:
            continue
        root, extension = os.path.splitext(output)
        if extension == ".def" and root + ".odb" in reached:
            continue
        missing.append(output)
    for output in missing:
        print(f"signoff-inputs: {args.target} does not build {output}, which {args.config} names", file=sys.stderr)
    if missing:
        sys.exit(1)
    print(f"signoff-inputs: {args.target} builds all {len(outputs)} files under build/ that {args.config} names")


if __name__ == "__main__":
    main()
