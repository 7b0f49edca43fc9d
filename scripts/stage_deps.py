#!/usr/bin/env python3
# ==============================================================================
# stage_deps.py    Flow stages depend on the stages they read
# ==============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

STAGE_SCRIPT = "run_stage.py"


def fail(message):
    sys.exit(f"stage_deps: FAIL, {message}")


def make_output(makefile, arguments):
    command = ["make", "--no-print-directory", "-f", makefile, *arguments]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{' '.join(command)} exited with {result.returncode}: {result.stderr.strip()[-300:]}")
    return result.stdout


# ------------------------------------------------------------------------------
# Stage commands, from a dry run of every recipe
# ------------------------------------------------------------------------------

def stage_commands(makefile, targets):
    text = make_output(makefile, ["-n", "-B", "-j1", *targets]).replace("\\\n", " ")
    stages = {}
    for line in text.splitlines():
        if STAGE_SCRIPT not in line:
            continue
        try:
            words = shlex.split(line)
        except ValueError as error:
            fail(f"unparsed stage command ({error}): {line[:200]}")
        words = words[next(i for i, word in enumerate(words) if word.endswith(STAGE_SCRIPT)) + 1:]
        name = Path(words[0]).name
        lists = {"--inputs": [], "--results": [], "--run": []}
        current = None
        for word in words[1:]:
            if word in lists:
                current = word
            elif current is None:
                fail(f"unparsed stage command of {name}: {word}")
            else:
                lists[current].append(word)
        if len(lists["--run"]) != 1:
            fail(f"stage {name} has no single --run")
        stages[name] = {"stamp": words[0], "inputs": lists["--inputs"],
                        "results": lists["--results"], "run": lists["--run"][0]}
    if not stages:
        fail(f"no stage commands in the dry run of {' '.join(targets)}")
    return stages


# ------------------------------------------------------------------------------
# Prerequisites, from make's database
# ------------------------------------------------------------------------------

def prerequisites(makefile, names):
    database = make_output(makefile, ["-p", "-n", "sdc"])
    graph = {}
    for line in database.splitlines():
        match = re.match(r"^([A-Za-z0-9_.-]+):(?!=)\s*(.*)$", line)
        if match and match.group(1) in names and "=" not in match.group(2):
            graph.setdefault(match.group(1), set()).update(match.group(2).split())
    missing = sorted(set(names) - set(graph))
    if missing:
        fail(f"no make target for the stages {' '.join(missing)}")
    return graph


def closure(graph, start):
    seen = set()
    todo = list(graph.get(start, ()))
    while todo:
        name = todo.pop()
        if name not in seen:
            seen.add(name)
            todo.extend(graph.get(name, ()))
    return seen


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("targets", nargs="*", default=["final"])
    parser.add_argument("--makefile", default="Makefile")
    args = parser.parse_args()

    stages = stage_commands(args.makefile, args.targets)
    make_graph = prerequisites(args.makefile, stages)
    stamp_graph = {name: {Path(path).name for path in stage["inputs"] if path in
                          {other["stamp"] for other in stages.values()}}
                   for name, stage in stages.items()}

    errors = []
    for name, stage in stages.items():
        ordered = closure(make_graph, name)
        redone = closure(stamp_graph, name)
        for other, producer in stages.items():
            if other == name:
                continue
            for result in producer["results"]:
                if result not in stage["run"] and result not in stage["inputs"]:
                    continue
                if other not in ordered:
                    errors.append(f"{name} reads {result}, a result of {other}, "
                                  f"but {other} is not among its make prerequisites")
                if other not in redone and result not in stage["inputs"]:
                    errors.append(f"{name} reads {result}, a result of {other}, "
                                  f"but its --inputs hold neither that file nor a stamp that leads to {other}")

    for error in errors:
        print(f"stage_deps: {error}")
    if errors:
        fail(f"{len(errors)} reads without a dependency, over {len(stages)} stages")
    print(f"stage_deps: PASS, {len(stages)} stages, every result that a stage's command names "
          f"comes from one of its prerequisites and reruns it")


if __name__ == "__main__":
    main()
