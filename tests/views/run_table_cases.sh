#!/bin/bash
# Table merge on small models and on bad inputs
PYTHONDONTWRITEBYTECODE=1 exec ${PYTHON_EXE:-python3} "$(dirname "$0")/run_table_cases.py" "$@"
