#!/usr/bin/env python3
"""Parses every reStructuredText document given and fails on any docutils warning or error."""
import argparse
import io
import os
import sys

try:
    from docutils.core import publish_doctree
    from docutils.utils import SystemMessage
except ImportError:
    print("doc_check: docutils is not installed (Debian package python3-docutils)")
    sys.exit(2)


def check(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        return [str(error)]
    stream = io.StringIO()
    try:
        publish_doctree(text, source_path=path,
                        settings_overrides={"warning_stream": stream, "report_level": 2, "halt_level": 5})
    except SystemMessage as error:
        return [str(error)]
    except Exception as error:
        return [f"{type(error).__name__}: {error}"]
    return [line for line in stream.getvalue().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("documents", nargs="+")
    args = parser.parse_args()
    failed = 0
    for path in args.documents:
        problems = check(path)
        if problems:
            failed += 1
            print(f"{path}: FAILED")
            for line in problems[:20]:
                print(f"  {line}")
        else:
            print(f"{path}: ok")
    print(f"{len(args.documents) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
