import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

import check_floorplan  # noqa: E402


class Figures:
    def __init__(self, level):
        self.level = level
        self.failed = 0

    def judge(self, name, value, limit, passed):
        if not passed:
            self.failed += 1
        print(f"{self.level} {name}: {value}, limit {limit}: {'PASS' if passed else 'FAIL'}")

    def finish(self):
        return 1 if self.failed else 0


def require(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    for path in missing:
        print(f"{path}: missing: FAIL")
    if missing:
        sys.exit(1)


def known_masters(layout, masters, figures):
    unknown = sorted({component["master"] for component in layout.components.values() if component["master"] not in masters})
    if unknown:
        figures.judge("masters", f"{len(unknown)} without a LEF, such as {unknown[0]}", "every master in the LEFs", False)
    return not unknown


def level_name(def_file):
    return re.search(r"^DESIGN (\S+) ;", Path(def_file).read_text(errors="replace")[:4096], re.M).group(1)
