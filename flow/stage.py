"""Runs one flow stage only when the content of its inputs or its command changed."""

import hashlib
import os
import subprocess
import sys


def digest(paths, command):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for path in sorted(paths):
        hasher.update(path.encode())
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


def main():
    args = sys.argv[1:]
    split = args.index("--")
    options, command = args[:split], args[split + 1:]
    stamp = options[0]
    outputs, inputs = [], []
    target = inputs
    for item in options[1:]:
        if item == "--out":
            target = outputs
        elif item == "--in":
            target = inputs
        else:
            target.append(item)
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print("stage: missing input " + ", ".join(missing), file=sys.stderr)
        return 1
    key = digest(inputs, " ".join(command))
    if os.path.isfile(stamp) and all(os.path.isfile(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage: {stamp} is up to date")
                return 0
    if os.path.isfile(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    for path in outputs:
        if not os.path.isfile(path):
            print(f"stage: command did not write {path}", file=sys.stderr)
            return 1
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
