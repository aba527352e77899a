#!/usr/bin/env python3
import argparse
import difflib
import json
import os
import re
import sys
import traceback
from pathlib import Path

PREFIX = "patch scope FAILED:"
PATCHED_TREE = "rtl"
TREES = ("rtl", "model", "tb")
# stamp the copy rules touch once their patches are in
STAMP = "applied"
HUNK = re.compile(r"@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@(?: .*)?$")
# diff -N gives an absent side the epoch as its time, and patch takes that file as created or deleted
EPOCH = re.compile(r"(1970-01-01|1969-12-31) ")
GIT_IGNORED = ("index ", "similarity index ", "dissimilarity index ")
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


class PatchError(Exception):
    pass


class FileDiff:
    def __init__(self, line_number):
        self.line_number = line_number
        self.git = False
        self.git_names = None
        self.headers = False
        self.old = None
        self.new = None
        self.old_absent = False
        self.new_absent = False
        self.created = False
        self.deleted = False
        self.renamed = None
        self.copied = None
        self.mode_only = False
        self.hunks = []
        self.added = 0
        self.removed = 0

    def paths(self):
        names = [self.old, self.new] + list(self.renamed or ()) + list(self.copied or ())
        return [name for name in dict.fromkeys(names) if name is not None]


def strip_name(raw):
    # patch -p1 drops everything up to the first slash, and a name without one is kept whole
    if raw.startswith('"'):
        raise PatchError(f"quoted file name {raw} is not read")
    rest = raw.split("/", 1)[1] if "/" in raw else raw
    return normalize(rest)


def normalize(name):
    parts = [part for part in name.split("/") if part not in ("", ".")]
    return "/".join(parts) if parts else name


def inside(name, tree):
    parts = name.split("/")
    return len(parts) > 1 and parts[0] == tree and ".." not in parts


def header_name(line, marker):
    text = line[len(marker):].rstrip("\r")
    name, _, stamp = text.partition("\t")
    name = name.rstrip()
    if not name:
        raise PatchError(f"no file name after '{marker.strip()}'")
    if name == "/dev/null":
        return None, True
    return strip_name(name), bool(EPOCH.match(stamp))


def git_names(text):
    words = text.split(" ")
    if len(words) == 2:
        return strip_name(words[0]), strip_name(words[1])
    half = (len(text) - 1) // 2
    if len(text) % 2 == 1 and text[half] == " " and strip_name(text[:half]) == strip_name(text[half + 1:]):
        return strip_name(text[:half]), strip_name(text[half + 1:])
    return None


def read_hunk(lines, index, match, diff):
    old_start, old_count = int(match.group(1)), int(match.group(2) or 1)
    new_start, new_count = int(match.group(3)), int(match.group(4) or 1)
    diff.hunks.append((old_start, old_count, new_start, new_count))
    old_left, new_left = old_count, new_count
    header = index + 1
    index += 1
    while old_left > 0 or new_left > 0:
        if index >= len(lines):
            raise PatchError(f"{header}: the patch ends inside this hunk of -{old_count} +{new_count} lines")
        body = lines[index]
        kind = body[:1]
        if kind in (" ", "") and old_left > 0 and new_left > 0:
            old_left -= 1
            new_left -= 1
        elif kind == "-" and old_left > 0:
            old_left -= 1
            diff.removed += 1
        elif kind == "+" and new_left > 0:
            new_left -= 1
            diff.added += 1
        elif kind == "\\":
            pass
        else:
            raise PatchError(f"{index + 1}: line does not fit the hunk's -{old_count} +{new_count} lines")
        index += 1
    if index < len(lines) and lines[index].startswith("\\"):
        index += 1
    return index


def read_patch(path):
    try:
        text = Path(path).read_bytes().decode("utf-8", errors="surrogateescape")
    except OSError as error:
        raise PatchError(f"cannot read it: {error.strerror}")
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()

    diffs = []
    diff = None
    index = 0
    while index < len(lines):
        line = lines[index]
        number = index + 1
        try:
            if line.startswith("diff --git "):
                diff = FileDiff(number)
                diff.git = True
                diff.git_names = git_names(line[len("diff --git "):].rstrip("\r"))
                diffs.append(diff)
                index += 1
            elif line.startswith("diff "):
                diff = None
                index += 1
            elif line.startswith("--- "):
                if index + 1 >= len(lines) or not lines[index + 1].startswith("+++ "):
                    raise PatchError("'---' is not followed by a '+++' line")
                if diff is None or diff.headers or diff.hunks or not diff.git:
                    diff = FileDiff(number)
                    diffs.append(diff)
                diff.headers = True
                diff.old, diff.old_absent = header_name(line, "--- ")
                diff.new, diff.new_absent = header_name(lines[index + 1], "+++ ")
                index += 2
            elif line.startswith("@@"):
                match = HUNK.match(line.rstrip("\r"))
                if not match:
                    raise PatchError(f"hunk header '{line}' is not read")
                if diff is None or not diff.headers:
                    raise PatchError("hunk without '---' and '+++' lines before it")
                index = read_hunk(lines, index, match, diff)
            elif diff is not None and diff.git and not diff.headers and not diff.hunks:
                index += 1
                git_header(diff, line.rstrip("\r"))
            elif line.strip() == "":
                index += 1
            else:
                raise PatchError(f"line '{line[:60]}' is no part of a unified diff")
        except PatchError as error:
            message = str(error)
            raise PatchError(message if re.match(r"\d+: ", message) else f"{number}: {message}")

    for diff in diffs:
        finish(diff)
    if not diffs:
        raise PatchError("no file is changed in it")
    return diffs


def git_header(diff, line):
    if line.startswith("new file mode "):
        diff.created = True
    elif line.startswith("deleted file mode "):
        diff.deleted = True
    elif line.startswith(("old mode ", "new mode ")):
        diff.mode_only = True
    elif line.startswith("rename from "):
        diff.renamed = (normalize(line[len("rename from "):]), (diff.renamed or (None, None))[1])
    elif line.startswith("rename to "):
        diff.renamed = ((diff.renamed or (None, None))[0], normalize(line[len("rename to "):]))
    elif line.startswith("copy from "):
        diff.copied = (normalize(line[len("copy from "):]), (diff.copied or (None, None))[1])
    elif line.startswith("copy to "):
        diff.copied = ((diff.copied or (None, None))[0], normalize(line[len("copy to "):]))
    elif line.startswith(("Binary files ", "GIT binary patch")):
        raise PatchError("binary change, which cannot be judged")
    elif not line.startswith(GIT_IGNORED):
        raise PatchError(f"git header '{line[:60]}' is not read")


def finish(diff):
    if diff.git and not diff.headers:
        if not (diff.created or diff.deleted or diff.mode_only or diff.renamed or diff.copied):
            raise PatchError(f"{diff.line_number}: 'diff --git' without a change")
        if diff.git_names is None and not diff.renamed and not diff.copied:
            raise PatchError(f"{diff.line_number}: file names of 'diff --git' are not read")
        if diff.git_names:
            diff.old, diff.new = diff.git_names
        if diff.created:
            diff.old = None
        if diff.deleted:
            diff.new = None
    if diff.headers and not diff.hunks:
        raise PatchError(f"{diff.line_number}: file header without hunks")
    for pair in (diff.renamed, diff.copied):
        if pair is not None and None in pair:
            raise PatchError(f"{diff.line_number}: rename or copy lacks its 'from' or 'to' line")
    if diff.old is None or diff.old_absent:
        diff.created = True
    if diff.new is None or diff.new_absent:
        diff.deleted = True


def target(diff):
    return diff.new if diff.new is not None else diff.old


def check_patch(path, base, findings):
    try:
        diffs = read_patch(path)
    except PatchError as error:
        findings.append(f"{path}: {error}")
        return None

    for diff in diffs:
        name = target(diff)
        if base is not None and not diff.created and not diff.renamed and not diff.copied:
            present = [candidate for candidate in (diff.old, diff.new)
                       if candidate is not None and (base / candidate).is_file()]
            # zero context gives a file made from nothing the same -0,0 hunk as lines put before line 1
            if not present and all(hunk[:2] == (0, 0) for hunk in diff.hunks):
                diff.created = True
            elif not present:
                findings.append(f"{path}:{diff.line_number}: changes {name}, which is not in {base}")
    outside = []
    for diff in diffs:
        outside += [name for name in diff.paths() if not inside(name, PATCHED_TREE)]
    for name in dict.fromkeys(outside):
        findings.append(f"{path}: {name} is outside {PATCHED_TREE}/")
    for diff in diffs:
        if diff.renamed:
            findings.append(f"{path}: renames {diff.renamed[0]} to {diff.renamed[1]}")
        elif diff.copied:
            findings.append(f"{path}: creates {diff.copied[1]} as a copy of {diff.copied[0]}")
        elif diff.created:
            findings.append(f"{path}: creates {target(diff)}")
        elif diff.deleted:
            findings.append(f"{path}: deletes {diff.old}")

    changes = {}
    for diff in diffs:
        added, removed = changes.get(target(diff), (0, 0))
        changes[target(diff)] = (added + diff.added, removed + diff.removed)
    return changes


def tree_files(root, findings):
    files = {}

    def unreadable(error):
        findings.append(f"{error.filename}: cannot read the folder: {error.strerror}")

    for folder, folders, names in os.walk(root, onerror=unreadable):
        # a linked folder is not walked into and so is judged as a file, which fails to read
        for name in names + [name for name in folders if os.path.islink(os.path.join(folder, name))]:
            full = Path(folder) / name
            files[full.relative_to(root).as_posix()] = full
    return files


def read_bytes(path, findings):
    try:
        return path.read_bytes()
    except OSError as error:
        findings.append(f"{path}: cannot read it: {error.strerror}")
        return None


def check_trees(base, copy, changes, findings):
    for root, side in ((base, "base"), (copy, "copy")):
        for tree in TREES:
            if not (root / tree).is_dir():
                findings.append(f"the {side} {root} has no {tree}/")
    base_files = tree_files(base, findings)
    copy_files = tree_files(copy, findings)
    base_files.pop(STAMP, None)
    copy_files.pop(STAMP, None)
    if not any(inside(name, PATCHED_TREE) for name in base_files):
        findings.append(f"the base {base} holds no file in {PATCHED_TREE}/")

    differing = []
    for name in sorted(set(base_files) | set(copy_files)):
        if name not in copy_files:
            findings.append(f"{name} is only in the base {base}")
            continue
        if name not in base_files:
            findings.append(f"{name} is only in the copy {copy}")
            continue
        base_text = read_bytes(base_files[name], findings)
        copy_text = read_bytes(copy_files[name], findings)
        if base_text is None or copy_text is None or base_text == copy_text:
            continue
        if not inside(name, PATCHED_TREE):
            findings.append(f"{name} differs between {base} and {copy}")
        elif changes is not None and name not in changes:
            findings.append(f"{name} differs between {base} and {copy}, but the patch does not change it")
        differing.append(name)
    return sum(1 for name in base_files if not inside(name, PATCHED_TREE)), differing


def load_json(path):
    def unique(pairs):
        result = {}
        for key, value in pairs:
            if key in result:
                raise ValueError(f"key {json.dumps(key)} is given twice")
            result[key] = value
        return result

    def constant(name):
        raise ValueError(f"{name} is no JSON value")

    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise PatchError(f"cannot read it: {getattr(error, 'strerror', None) or error}")
    try:
        return json.loads(text, object_pairs_hook=unique, parse_constant=constant)
    except ValueError as error:
        raise PatchError(f"not read as JSON: {error}")


def rewrite(value, old_root, new_root):
    if isinstance(value, str):
        if value == old_root or value.startswith(old_root + "/"):
            return new_root + value[len(old_root):]
        return value
    if isinstance(value, list):
        return [rewrite(item, old_root, new_root) for item in value]
    if isinstance(value, dict):
        return {rewrite(key, old_root, new_root): rewrite(item, old_root, new_root) for key, item in value.items()}
    return value


def show(value):
    text = json.dumps(value, sort_keys=True)
    return text if len(text) <= 70 else text[:67] + "..."


def member(path, key):
    if NAME.fullmatch(key):
        return f"{path}.{key}" if path else key
    return f"{path}[{json.dumps(key)}]"


def compare(base, new, path, differences):
    where = path or "the top level"
    if type(base) is not type(new):
        differences.append(f"{where} is {show(new)} but the base has {show(base)}")
    elif isinstance(base, dict):
        for key in base:
            if key not in new:
                differences.append(f"{member(path, key)} is missing ({show(base[key])} in the base)")
            else:
                compare(base[key], new[key], member(path, key), differences)
        for key in new:
            if key not in base:
                differences.append(f"{member(path, key)} is not in the base ({show(new[key])})")
    elif isinstance(base, list):
        matcher = difflib.SequenceMatcher(None, [show(item) for item in base], [show(item) for item in new],
                                          autojunk=False)
        for tag, base_start, base_end, new_start, new_end in matcher.get_opcodes():
            if tag == "equal":
                continue
            pairs = min(base_end - base_start, new_end - new_start)
            for offset in range(pairs):
                compare(base[base_start + offset], new[new_start + offset], f"{path}[{new_start + offset}]",
                        differences)
            for index in range(base_start + pairs, base_end):
                differences.append(f"{path}[{index}] is missing ({show(base[index])} in the base)")
            for index in range(new_start + pairs, new_end):
                differences.append(f"{path}[{index}] is not in the base ({show(new[index])})")
    elif base != new:
        differences.append(f"{where} is {show(new)} but the base has {show(base)}")


def check_design(arguments, findings):
    roots = [root.rstrip("/") for root in (arguments.base_root, arguments.root)]
    if not all(roots):
        findings.append("--base-root and --root must name a folder")
        return
    try:
        base = load_json(arguments.base_design)
    except PatchError as error:
        findings.append(f"{arguments.base_design}: {error}")
        base = None
    try:
        new = load_json(arguments.design)
    except PatchError as error:
        findings.append(f"{arguments.design}: {error}")
        return
    if base is None:
        return
    rewritten = rewrite(base, *roots)
    if rewritten == base and type(base) is dict:
        findings.append(f"{arguments.base_design}: no string starts with {roots[0]}/")
    differences = []
    compare(rewritten, new, "", differences)
    findings += [f"{arguments.design}: {difference}" for difference in differences]


def judge(arguments, say):
    findings = []
    inputs = {}
    for option, kind in (("patch", "file"), ("base", "folder"), ("copy", "folder"), ("base_design", "file"),
                         ("design", "file")):
        path = Path(getattr(arguments, option))
        if (path.is_file() if kind == "file" else path.is_dir()):
            inputs[option] = path
        else:
            findings.append(f"{path}: no such {kind} (--{option.replace('_', '-')})")

    changes = None
    if "patch" in inputs:
        changes = check_patch(inputs["patch"], inputs.get("base"), findings)
    compared, differing = 0, []
    if "base" in inputs and "copy" in inputs:
        compared, differing = check_trees(inputs["base"], inputs["copy"], changes, findings)
    if "base_design" in inputs and "design" in inputs:
        check_design(arguments, findings)

    if findings:
        return findings
    say("patch scope: pass")
    width = max(len(name) for name in changes)
    for name, (added, removed) in changes.items():
        say(f"  {name:<{width}}  +{added} -{removed}")
    added = sum(pair[0] for pair in changes.values())
    removed = sum(pair[1] for pair in changes.values())
    say(f"  {len(changes)} {'file' if len(changes) == 1 else 'files'} of {PATCHED_TREE}/ patched "
        f"(+{added} -{removed} lines), {len(differing)} differing from the base")
    say(f"  {compared} files outside {PATCHED_TREE}/ as in {inputs['base']}")
    say(f"  {arguments.design} as {arguments.base_design} with {arguments.base_root} read as {arguments.root}")
    return []


def main():
    parser = argparse.ArgumentParser(description="Hold a patched copy of the sources to a change of the RTL alone.")
    parser.add_argument("--patch", required=True, help="the patch the copy was made with")
    parser.add_argument("--base", required=True, help="the copy the patch was applied to")
    parser.add_argument("--copy", required=True, help="the patched copy")
    parser.add_argument("--base-design", required=True, help="design description of the base")
    parser.add_argument("--design", required=True, help="design description of the copy")
    parser.add_argument("--base-root", required=True, help="folder the base description's paths start with")
    parser.add_argument("--root", required=True, help="folder the copy's description's paths start with")
    arguments = parser.parse_args()

    try:
        findings = judge(arguments, print)
    except Exception as error:
        traceback.print_exc()
        findings = [f"the check stopped on {type(error).__name__}: {error}"]
    for finding in findings:
        print(f"{PREFIX} {finding}")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
