#!/usr/bin/env python3
"""Hash of a flow stage's inputs."""

import argparse
import hashlib
import os
import re
import sys

import yaml

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "final", "abstract"]
STOCK_STAGE_NAMES = {"generate_abstract": "abstract", "All stages": "synth"}
SOURCE_LINE = re.compile(r"^\s*(?:log_cmd\s+)?source\s+(?:-echo\s+)?(.+?)\s*;?\s*$")
ENV_PATH = re.compile(r"^\$(?:::)?env\((\w+)\)(.*)$")
SCRIPT_PATH = re.compile(r"^\[file join \[file dirname \[info script\]\] ([^\]\s]+)\]$")


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True, choices=STAGES)
    parser.add_argument("--previous", default="", help="hash of the stage before")
    parser.add_argument("--variables", required=True, help="the stock flow's variables.yaml")
    parser.add_argument("--own", default="", help="NAME:STAGE pairs for settings the stock flow does not list")
    parser.add_argument("--root", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--env", action="append", default=[], help="NAME=VALUE for source lines only")
    parser.add_argument("--file", action="append", default=[], help="a file the stage reads")
    parser.add_argument("--text", action="append", default=[], help="text that counts, such as a version")
    parser.add_argument("--explain", action="store_true", help="print every input with its hash")
    parser.add_argument("settings", nargs="*", help="NAME=VALUE of every setting the level exports")
    return parser.parse_args()


def split_pair(text, separator):
    name, found, value = text.partition(separator)
    if not found:
        raise InputError(f"expected NAME{separator}VALUE, got '{text}'")
    return name, value


# Find the first stage that reads each setting
def setting_stages(variables_file, own_pairs):
    with open(variables_file) as stream:
        stock = yaml.safe_load(stream)
    stages = {}
    for name, entry in stock.items():
        listed = [STOCK_STAGE_NAMES.get(stage, stage) for stage in (entry or {}).get("stages", [])]
        listed = [stage for stage in listed if stage in STAGES]
        if listed:
            stages[name] = min(listed, key=STAGES.index)
    for pair in own_pairs.split():
        name, stage = split_pair(pair, ":")
        if stage not in STAGES + ["none"]:
            raise InputError(f"setting {name} names no stage: {stage}")
        stages[name] = stage
    return stages


class Hasher:
    def __init__(self, root, build, environment):
        self.root = os.path.realpath(root)
        self.build = os.path.realpath(build)
        self.environment = environment
        self.lines = []
        self.seen = set()

    def local(self, text):
        text = text.replace(self.build, "<build>")
        return text.replace(self.root, "<root>")

    def add(self, line):
        self.lines.append(self.local(line))

    # Hash a file, and every script that one of the project's Tcl or SDC files sources
    def add_file(self, path, reader):
        path = os.path.realpath(path)
        if path in self.seen:
            return
        self.seen.add(path)
        if not os.path.isfile(path):
            print(f"stage_hash: {reader} names {path}, which does not exist", file=sys.stderr)
            self.add(f"file {path} missing")
            return
        with open(path, "rb") as stream:
            content = stream.read()
        self.add(f"file {path} {hashlib.sha256(content).hexdigest()}")
        if path.startswith(self.root + os.sep) and path.endswith((".tcl", ".sdc")):
            for number, line in enumerate(content.decode(errors="replace").splitlines(), 1):
                match = SOURCE_LINE.match(line)
                if match:
                    self.add_file(self.resolve(match.group(1), path, number), path)

    def resolve(self, argument, script, number):
        argument = argument.strip('"')
        match = ENV_PATH.match(argument)
        if match:
            name, rest = match.groups()
            if name not in self.environment:
                raise InputError(f"{script}:{number}: {name} is not a setting of the level")
            return self.environment[name] + rest
        match = SCRIPT_PATH.match(argument)
        if match:
            return os.path.join(os.path.dirname(script), match.group(1))
        if argument.startswith("/") and "$" not in argument and "[" not in argument:
            return argument
        raise InputError(f"{script}:{number}: can't follow 'source {argument}'")

    def digest(self):
        return hashlib.sha256("\n".join(self.lines).encode()).hexdigest()


def main():
    arguments = parse_arguments()
    settings = dict(split_pair(text, "=") for text in arguments.settings)
    environment = dict(settings)
    environment.update(split_pair(text, "=") for text in arguments.env)
    stages = setting_stages(arguments.variables, arguments.own)
    hasher = Hasher(arguments.root, arguments.build, environment)

    hasher.add(f"stage {arguments.stage}")
    if arguments.previous:
        hasher.add(f"previous {arguments.previous}")
    for text in arguments.text:
        hasher.add(f"text {' '.join(text.split())}")

    # Add the settings that this stage is the first to read, and the files they name
    for name in sorted(settings):
        if stages.get(name, "synth") != arguments.stage:
            continue
        value = " ".join(settings[name].split())
        hasher.add(f"setting {name}={value}")
        for word in value.split():
            if word.startswith("/") and not os.path.isdir(word):
                hasher.add_file(word, name)

    for path in arguments.file:
        hasher.add_file(path, "the flow")

    if arguments.explain:
        print("\n".join(hasher.lines))
    print(hasher.digest())


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, yaml.YAMLError) as error:
        print(f"stage_hash: {error}", file=sys.stderr)
        sys.exit(1)
