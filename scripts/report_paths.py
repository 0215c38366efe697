#!/usr/bin/env python3
# ============================================================================
# report_paths.py : report paths relative to repository and build
# ============================================================================

import argparse
import os
import sys
from pathlib import Path


def prefixes(folder):
    """The absolute forms of a folder, as given and with links resolved."""
    forms = {os.path.abspath(folder), os.path.realpath(folder)}
    return sorted((form.rstrip("/") + "/" for form in forms), key=len, reverse=True)


def relative(text, repository, build, more=()):
    """Text with the build folder written as build/ and the repository as the
    current folder, longest prefix first, so that build/ inside the
    repository is caught before the repository itself."""
    pairs = [(prefix, "build/") for prefix in prefixes(build)]
    pairs += [(prefix, name.rstrip("/") + "/") for folder, name in more for prefix in prefixes(folder)]
    pairs += [(prefix, "") for prefix in prefixes(repository)]
    for prefix, name in sorted(pairs, key=lambda pair: len(pair[0]), reverse=True):
        text = text.replace(prefix, name)
    return text


def main():
    parser = argparse.ArgumentParser(description="copies a report with its paths relative to the repository and build folder")
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--build", required=True, help="the build folder, written as build/")
    parser.add_argument("--repository", default=".", help="the repository, written as the current folder")
    parser.add_argument("--map", action="append", default=[], metavar="FOLDER=NAME",
                        help="another folder and the name that stands for it, such as an own folder of an earlier run")
    arguments = parser.parse_args()
    more = []
    for entry in arguments.map:
        folder, separator, name = entry.partition("=")
        if not separator or not folder or not name:
            print(f"report paths: FAIL: --map {entry} is not FOLDER=NAME", file=sys.stderr)
            return 1
        more.append((folder, name))
    if not arguments.source.is_file():
        print(f"report paths: FAIL: no report {arguments.source}", file=sys.stderr)
        return 1
    text = relative(arguments.source.read_text(), arguments.repository, arguments.build, more)
    arguments.target.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
