"""How far the timing models of two releases lie apart.

python3 scripts/views_diff.py OLD.lib NEW.lib [...]  (pairs of files)

Both models must hold the same groups in the same order, as the hand-off writes them. For each pair
it prints the number of table values that differ and the largest difference in ps, with the pin and
related pin of that table. A pair whose structure differs is an error.
"""
import re
import sys


def tables(path):
    pin, related = None, None
    rows = []
    for line in open(path):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
        if match:
            related = match.group(1)
        for values in re.findall(r'"([-0-9.eE,\s]+)"', line) if "values" in line or line.lstrip().startswith('"') else []:
            rows.append(((pin, related), [float(value) for value in values.split(",") if value.strip()]))
    return rows


def main():
    paths = sys.argv[1:]
    if not paths or len(paths) % 2:
        sys.exit("views_diff: give pairs of Liberty files")
    for old_path, new_path in zip(paths[0::2], paths[1::2]):
        old, new = tables(old_path), tables(new_path)
        if [len(values) for _, values in old] != [len(values) for _, values in new] or not old:
            sys.exit(f"views_diff: {old_path} and {new_path} differ in structure")
        changed, largest, where = 0, 0.0, None
        for (place, old_values), (new_place, new_values) in zip(old, new):
            if place != new_place:
                sys.exit(f"views_diff: {old_path} and {new_path} differ in structure at {place}")
            for old_value, new_value in zip(old_values, new_values):
                if old_value != new_value:
                    changed += 1
                    if abs(new_value - old_value) > largest:
                        largest, where = abs(new_value - old_value), place
        total = sum(len(values) for _, values in old)
        at = f", at {where[0]} from {where[1]}" if where else ""
        print(f"{new_path}: {changed} of {total} values differ, largest {largest * 1000:.2f} ps{at}")


if __name__ == "__main__":
    main()
