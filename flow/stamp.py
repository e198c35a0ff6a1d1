import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


parser = argparse.ArgumentParser(
    description="Rewrites a stage's input stamp only when the content of an input differs from the stamp.")
parser.add_argument("stamp")
parser.add_argument("inputs", nargs="+", help="files the stage reads")
parser.add_argument("--env", action="append", default=[], metavar="NAME",
                    help="environment variable that the stage reads")
parser.add_argument("--value", action="append", default=[], metavar="NAME=TEXT",
                    help="make setting that changes the stage's result, such as its command line")
arguments = parser.parse_intermixed_args()

# INPUTS
entries = []
for path in arguments.inputs:
    if not os.path.isfile(path):
        sys.exit(f"stamp: {arguments.stamp}: input {path} does not exist or is not a file")
    entries.append((file_digest(path), path))
for name in arguments.env:
    value = os.environ.get(name)
    entries.append((text_digest("unset" if value is None else "set " + value), "$" + name))
for setting in arguments.value:
    name, equals, text = setting.partition("=")
    if not name or not equals:
        sys.exit(f"stamp: {arguments.stamp}: --value {setting} is not NAME=TEXT")
    entries.append((text_digest(text), "$" + name))
content = "".join(f"{digest}  {name}\n" for digest, name in entries)

# COMPARE AND WRITE
old = None
if os.path.exists(arguments.stamp):
    with open(arguments.stamp) as stream:
        old = stream.read()
if old == content:
    sys.exit(0)

if old is None:
    print(f"stamp: {arguments.stamp}: new, {len(entries)} inputs")
else:
    before = {}
    for line in old.splitlines():
        digest, _, name = line.partition("  ")
        before[name] = digest
    names = [name for _, name in entries]
    changed = [name for digest, name in entries if before.get(name) != digest]
    changed += [name for name in before if name not in names]
    print(f"stamp: {arguments.stamp}: {' '.join(changed) or 'order of inputs'} changed")

os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
temporary = arguments.stamp + ".tmp"
with open(temporary, "w") as stream:
    stream.write(content)
os.replace(temporary, arguments.stamp)
