#!/usr/bin/env python3
import argparse
import hashlib
import subprocess
import sys
import time
from pathlib import Path


# A stage's digest covers the stage before it, so a change restarts the flow at the first stage that reads it.
def digest(previous, files, settings):
    sha = hashlib.sha256()
    sha.update(previous.encode())
    for name in sorted(set(files)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} does not exist")
        sha.update(f"\0file {name}\0".encode())
        sha.update(path.read_bytes())
    for setting in settings:
        sha.update(f"\0setting {setting}".encode())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--dir", required=True, help="folder of the stage digests")
    parser.add_argument("--after", help="the stage whose result this one reads")
    parser.add_argument("--output", action="append", default=[], help="a file that the stage must leave")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stage: give the command after --")
    split = sys.argv.index("--")
    options = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    folder = Path(options.dir)
    folder.mkdir(parents=True, exist_ok=True)
    previous = ""
    if options.after:
        recorded = folder / f"{options.after}.digest"
        if not recorded.is_file():
            sys.exit(f"stage: {options.stage} needs {options.after}, which has not run")
        previous = recorded.read_text().strip()

    wanted = digest(previous, options.files, options.settings)
    record = folder / f"{options.stage}.digest"
    outputs_there = all(Path(name).is_file() for name in options.output)
    if record.is_file() and record.read_text().strip() == wanted and outputs_there:
        print(f"{options.stage}: inputs unchanged, kept")
        return

    record.unlink(missing_ok=True)
    start = time.monotonic()
    result = subprocess.run(command)
    minutes = (time.monotonic() - start) / 60
    if result.returncode != 0:
        sys.exit(f"{options.stage}: failed after {minutes:.1f} min")
    missing = [name for name in options.output if not Path(name).is_file()]
    if missing:
        sys.exit(f"{options.stage}: finished without {', '.join(missing)}")
    record.write_text(wanted + "\n")
    print(f"{options.stage}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
