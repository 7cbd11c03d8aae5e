"""Parse every reStructuredText document and fail on any warning or error."""

import io
import sys
from pathlib import Path

import docutils.core


def main(argv):
    paths = [Path(p) for p in argv] or sorted(Path("doc").glob("*.rst")) + [Path("model/README.rst")]
    failed = 0
    for path in paths:
        if not path.exists():
            print("check_docs: FAIL {} is missing".format(path))
            failed += 1
            continue
        messages = io.StringIO()
        docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                      settings_overrides={"warning_stream": messages, "report_level": 2,
                                                          "halt_level": 5})
        if messages.getvalue():
            print("check_docs: FAIL {}".format(path))
            print(messages.getvalue())
            failed += 1
        else:
            print("check_docs: ok   {}".format(path))
    print("check_docs: {} passed, {} failed".format(len(paths) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
