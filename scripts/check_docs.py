#!/usr/bin/env python3
"""Render every reStructuredText file of the repository with docutils."""

import io
import subprocess
import sys
import tempfile
from pathlib import Path

import docutils.core
import docutils.utils


def render(path):
    messages = io.StringIO()
    try:
        docutils.core.publish_string(
            path.read_text(encoding="utf-8"),
            source_path=str(path),
            writer_name="html",
            settings_overrides={
                "warning_stream": messages,
                "report_level": docutils.utils.Reporter.WARNING_LEVEL,
                "halt_level": docutils.utils.Reporter.SEVERE_LEVEL + 1,
                "file_insertion_enabled": False,
                "raw_enabled": False,
            },
        )
    except Exception as error:  # a crash of the parser is a failure too
        return "%s: docutils stopped: %s" % (path, error)
    return messages.getvalue().strip()


def selftest():
    # a table row one cell short must fail
    broken = ".. list-table::\n   :header-rows: 1\n\n   * - a\n     - b\n   * - c\n"
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "broken.rst"
        path.write_text(broken)
        if not render(path):
            print("check_docs: FAIL: a broken table rendered without a message")
            return 1
    print("check_docs: selftest: a broken table fails as it should")
    return 0


def main():
    if sys.argv[1:] == ["--selftest"]:
        return selftest()
    root = Path(__file__).resolve().parent.parent
    listed = subprocess.run(["git", "ls-files", "*.rst"], cwd=root, check=True,
                            capture_output=True, text=True).stdout.split()
    if not listed:
        print("check_docs: FAIL: no .rst file found")
        return 1
    failed = 0
    for name in listed:
        problems = render(root / name)
        if problems:
            failed += 1
            print("check_docs: FAIL: %s\n%s" % (name, problems))
    print("check_docs: %d of %d documents render cleanly" % (len(listed) - failed, len(listed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
