#!/usr/bin/env python3
# Check run kept by the content of its inputs

import argparse
import datetime
import hashlib
import os
import shlex
import subprocess
import sys

SHOWN_LINES = 6
SKIPPED_FOLDERS = {"__pycache__"}


class MissingInput(Exception):
    pass


def input_files(path):
    if os.path.isdir(path):
        found = []
        for root, folders, names in os.walk(path):
            folders[:] = [name for name in folders if name not in SKIPPED_FOLDERS]
            found += [os.path.join(root, name) for name in names if not name.endswith(".pyc")]
        return sorted(found)
    if os.path.isfile(path):
        return [path]
    raise MissingInput(path)


def digest_of(command, settings, inputs):
    digest = hashlib.sha256()
    digest.update(("command " + shlex.join(command) + "\n").encode())
    for setting in settings:
        digest.update(("setting " + setting + "\n").encode())
    for path in inputs:
        for name in input_files(path):
            digest.update(("file " + name + "\n").encode())
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
    return digest.hexdigest()


def parse(argv):
    if "--" not in argv:
        raise SystemExit("cached_run: no command after --")
    split = argv.index("--")
    command = argv[split + 1:]
    parser = argparse.ArgumentParser(description="Runs a check unless its inputs are those of its last passing run")
    parser.add_argument("--name", required=True, help="check name, which names the record files")
    parser.add_argument("--record", required=True, help="folder for the hash and the log of each check")
    parser.add_argument("--setting", action="append", default=[], metavar="KEY=VALUE",
                        help="a setting that changes the result")
    parser.add_argument("--inputs", nargs="+", required=True, metavar="FILE_OR_FOLDER",
                        help="files read by the check; a folder stands for every file below it")
    parser.add_argument("--outputs", nargs="+", default=[], metavar="FILE",
                        help="files that later checks read, which must exist for the record to count")
    arguments = parser.parse_args(argv[:split])
    if not command:
        parser.error("no command after --")
    for setting in arguments.setting:
        if "=" not in setting:
            parser.error(f"setting '{setting}' is not KEY=VALUE")
    return arguments, command


def last_lines(path, count):
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    return lines[-count:]


def run(command, log_path):
    print(f"{shlex.join(command)}", flush=True)
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        except OSError as error:
            message = f"cached_run: the command could not start: {error}\n"
            sys.stdout.write(message)
            log.write(message)
            return 127
        for line in iter(process.stdout.readline, b""):
            text = line.decode(errors="replace")
            sys.stdout.write(text)
            sys.stdout.flush()
            log.write(text)
            log.flush()
        return process.wait()


def main():
    arguments, command = parse(sys.argv[1:])
    name = arguments.name
    hash_path = os.path.join(arguments.record, f"{name}.sha256")
    log_path = os.path.join(arguments.record, f"{name}.log")

    # Hash the command, the settings and the inputs
    try:
        digest = digest_of(command, arguments.setting, arguments.inputs)
    except MissingInput as error:
        print(f"{name}: input {error} is missing")
        print(f"{name}: FAIL, inputs incomplete")
        return 1
    except OSError as error:
        print(f"{name}: input unreadable: {error}")
        print(f"{name}: FAIL, inputs incomplete")
        return 1

    # Show the last passing run when nothing changed
    recorded = open(hash_path).read().strip() if os.path.isfile(hash_path) else ""
    missing = [path for path in arguments.outputs if not os.path.exists(path)]
    if recorded == digest and os.path.isfile(log_path) and not missing:
        when = datetime.datetime.fromtimestamp(os.path.getmtime(hash_path)).strftime("%Y-%m-%d %H:%M")
        print(f"{name}: inputs unchanged since the passing run of {when}, last lines of {log_path}:")
        for line in last_lines(log_path, SHOWN_LINES):
            print(line)
        return 0
    if recorded == digest and missing:
        print(f"{name}: inputs unchanged, but {missing[0]} is missing, so the check runs again")

    # Run the check and keep the hash of a pass alone
    os.makedirs(arguments.record, exist_ok=True)
    if os.path.exists(hash_path):
        os.remove(hash_path)
    code = run(command, log_path)
    if code == 0:
        with open(hash_path, "w") as handle:
            handle.write(digest + "\n")
    return code


if __name__ == "__main__":
    sys.exit(main())
