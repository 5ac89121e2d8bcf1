#!/usr/bin/env bash
# usage: scripts/eco_count.sh START_DATABASE ECO_DATABASE ALLOWANCE_PCT
set -uo pipefail
result=$(ECO_START=$1 ECO_FINAL=$2 ECO_ALLOWANCE_PCT=$3 \
  openroad -no_init -no_splash -exit "$(dirname "$0")/eco_count.tcl" 2>&1 | grep "^ECO ")
echo "${result:-ECO FAIL no verdict from openroad}"
[[ $result == "ECO PASS"* ]]
