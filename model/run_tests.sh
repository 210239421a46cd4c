#!/usr/bin/env bash
# Reference model tests and case check

set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON:-python3}

# Run the model tests
if ! "$python" -c "import pytest" 2>/dev/null; then
    echo "run_tests: FAIL pytest is not installed for $python"
    exit 1
fi
echo "run_tests: model tests"
"$python" -m pytest -q -p no:cacheprovider "$root/model/test_model.py"

# Regenerate the cases into a scratch folder
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
echo "run_tests: regenerating the cases in $scratch"
"$python" "$root/model/make_cases.py" --out "$scratch"

# Compare them with the committed cases
echo "run_tests: comparing with tests/cases"
# Compare only the generated stream files, since other checks keep their own inputs there
failed=0
for file in "$scratch"/*.hex "$root"/tests/cases/*.beats.hex "$root"/tests/cases/*.words.hex; do
    name=$(basename "$file")
    if ! cmp -s "$scratch/$name" "$root/tests/cases/$name"; then
        echo "run_tests: $name differs or is missing"
        failed=1
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "run_tests: FAIL tests/cases differs from model/make_cases.py; regenerate and commit the cases"
    exit 1
fi
echo "run_tests: PASS"
