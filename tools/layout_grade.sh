#!/usr/bin/env bash
# Layout script of a speed grade
# usage: FCP_CONSTRAINTS=FOLDER layout_grade.sh SCRIPT
set -euo pipefail
export FCP_STAGE_SCRIPT=$1
exec laypnr -exit flow/grade.tcl
