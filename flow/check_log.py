import re
import sys

problems = []
for path in sys.argv[1:]:
    done = False
    with open(path) as handle:
        for line in handle:
            if (re.search(r"\[(WARNING|ERROR) STA-0\d{3}\]", line) or line.startswith(("CHECK FAIL", "Warning:", "Error:"))
                    or "[ERROR" in line):
                problems.append(f"{path}: {line.rstrip()}")
            if line.startswith("CHECK DONE"):
                done = True
    if not done:
        problems.append(f"{path}: the check did not finish")
for problem in problems:
    print(problem)
print(f"check_place: {len(problems)} problems")
sys.exit(1 if problems else 0)
