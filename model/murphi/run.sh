#!/usr/bin/env bash
# ============================================================================
# run.sh    Model-check the protocol models with Rumur
# ============================================================================
set -euo pipefail

model_dir="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "${model_dir}/../.." && pwd)"
out_dir="${root}/build/model"
threads=4
time_limit=300

for tool in rumur cc timeout; do
  if ! command -v "${tool}" >/dev/null 2>&1; then
    echo "FAIL: ${tool} not found" >&2
    exit 1
  fi
done

mkdir -p "${out_dir}"
status=0

for model in bank_rmw frame_sequence; do
  source_file="${model_dir}/${model}.m"
  c_file="${out_dir}/${model}.c"
  binary="${out_dir}/${model}"
  log="${out_dir}/${model}.log"

  # generate and compile
  rumur --threads "${threads}" --output "${c_file}" "${source_file}"
  cc -O2 -mcx16 -pthread -o "${binary}" "${c_file}"

  # check
  set +e
  timeout "${time_limit}" "${binary}" >"${log}" 2>&1
  verifier_status=$?
  set -e

  if [[ ${verifier_status} -eq 124 ]]; then
    echo "FAIL: ${model} ran past ${time_limit} s" >&2
    status=1
    continue
  fi

  # A pass needs a zero exit, the verifier's own verdict and a summary of
  # the whole state space, since a bounded or interrupted run prints none.
  summary="$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "${log}" | tail -n 1 || true)"
  if [[ ${verifier_status} -ne 0 ]] \
     || ! grep -q 'No error found\.' "${log}" \
     || ! grep -q '^State Space Explored:' "${log}" \
     || [[ -z "${summary}" ]]; then
    echo "FAIL: ${model} (exit ${verifier_status}), see ${log}" >&2
    grep -E 'Assertion failed|invariant .* failed|liveness .* failed|deadlock|error' "${log}" | head -n 5 >&2 || true
    status=1
    continue
  fi

  echo "PASS: ${model}: $(echo "${summary}" | sed -e 's/^[[:space:]]*//')"
  grep -E '^[[:space:]]*cover ' "${log}" | sed -e 's/^[[:space:]]*/  /' || true
done

exit "${status}"
