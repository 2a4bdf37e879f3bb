#!/bin/bash
# make signoff: both levels from a clean checkout to GDS, their hand-off
# views, the sign-off command and their own checks, in three phases so that
# the top's flow runs beside the cluster's sign-off:
#   1. the cluster's flow to its views and GDS, beside the top's synthesis;
#   2. the cluster's views, sign-off and own checks, beside the top's flow;
#   3. the top's bumps, then its sign-off beside its views and own checks,
#      then flat timing, which reads both sign-off runs and the top's views.
# The cluster signs off before the top, since the top's run reads its
# verdict. A step that fails stops none of the others that don't need it;
# the script fails at the end. Each step's time goes to
# build/signoff/times.txt.
#
# Environment (set by the Makefile): MAKE, SIGNOFF_FLAGS_pca_cluster,
# SIGNOFF_FLAGS_pca_top, SIGNOFF_JOBS_pca_cluster,
# SIGNOFF_JOBS_pca_top, SIGNOFF_CHECKS_pca_cluster, SIGNOFF_CHECKS_pca_top and
# SIGNOFF_LATE_CHECKS_pca_top.
set -u
make=${MAKE:-make}
times=build/signoff/times.txt
mkdir -p build/signoff
: > $times

step() {
  local start result
  start=$(date +%s)
  "$@"
  result=$?
  echo "$* | exit $result | $(( $(date +%s) - start )) s" >> $times
  [ $result = 0 ] || echo "FAILED: $*"
  return $result
}

checks() {
  local failed=0 check
  for check in "$@"; do
    step $make $check || failed=1
  done
  return $failed
}

cluster_signoff() {
  local failed=0
  step $make handoff-pca_cluster || failed=1
  step signoff run signoff/pca_cluster.toml -j $SIGNOFF_JOBS_pca_cluster $SIGNOFF_FLAGS_pca_cluster || failed=1
  checks $SIGNOFF_CHECKS_pca_cluster || failed=1
  return $failed
}

top_views_and_checks() {
  local failed=0
  step $make handoff-pca_top || failed=1
  checks $SIGNOFF_CHECKS_pca_top || failed=1
  return $failed
}

status=0

# Phase 1
step $make -j2 abstract-pca_cluster gds-pca_cluster synth-pca_top || status=1

# Phase 2
cluster_signoff & cluster=$!
step $make gds-pca_top & top=$!
wait $cluster || status=1
wait $top || status=1

# Phase 3
step $make bumps-pca_top || status=1
step signoff run signoff/pca_top.toml -j $SIGNOFF_JOBS_pca_top $SIGNOFF_FLAGS_pca_top & top=$!
top_views_and_checks & views=$!
wait $top || status=1
wait $views || status=1
checks $SIGNOFF_LATE_CHECKS_pca_top || status=1

cat $times
exit $status
