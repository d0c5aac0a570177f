# Rebuild a past release from its commit
#
#   make release-rebuild RELEASE=22baf87   extracts the commit's tree under
#                                          build/release/<commit>/tree and runs that
#                                          tree's own `make signoff` with the release
#                                          bars; the log is build/release/<commit>/signoff.log
#   make release-check RELEASE=22baf87     extracts the tree the same way and runs
#                                          only the sign-off command's lock check
#                                          and its quick checks RELEASE_ONLY on the
#                                          tree's configuration RELEASE_CONFIG
#
# The tree is made as a clean checkout would be: `git archive` of the commit, with
# an empty build/. The sign-off command reads locked files from beside a
# checkout's root, so each entry beside this checkout is linked beside the tree
# too (the checkout itself is left out), but for the folder that holds the lock:
# the lock has moved on since an older release (it now holds the 950 MHz grade's
# limits and release 1.1's bench), so the tree is compared with the lock as it
# stood at its release. That lock is made from the tree's own copies of the
# locked files: every file of today's lock that the tree has, at the same path
# (a file that the tree lacks was not locked then). Nothing of this checkout's
# build/ is used.

RELEASE ?=
RELEASE_JOBS ?= 5
RELEASE_ROOT = build/release/$(RELEASE)
RELEASE_CONFIG ?= signoff/pipit_ssm.toml
RELEASE_ONLY ?= lock,design,bench

.PHONY: release-rebuild release-check release-tree

# Extract the tree and set its surroundings
release-tree:
	@test -n "$(RELEASE)" || { echo "release: name a commit, RELEASE=<commit>"; exit 1; }
	git rev-parse --verify "$(RELEASE)^{commit}"
	rm -rf $(RELEASE_ROOT)
	mkdir -p $(RELEASE_ROOT)/tree
	git archive --format=tar $(RELEASE) | tar -x -C $(RELEASE_ROOT)/tree
	git rev-parse $(RELEASE) > $(RELEASE_ROOT)/commit.txt
	# the checkout's surroundings, beside the tree; the lock's folder from the tree
	for entry in $(abspath $(CURDIR)/..)/*; do \
	  if [ "$$entry" = "$(abspath $(CURDIR))" ]; then continue; fi; \
	  if [ -d "$$entry/lock" ]; then \
	    $(PYTHON) scripts/release_lock.py --lock "$$entry/lock" --tree $(RELEASE_ROOT)/tree \
	      --output "$(RELEASE_ROOT)/$$(basename $$entry)/lock" || exit 1; \
	  else \
	    ln -sfn "$$entry" $(RELEASE_ROOT)/; \
	  fi; \
	done

release-rebuild: release-tree
	# the tree's own make, from an empty environment but for the tool path
	start=$$(date +%s); \
	env -i PATH="$$PATH" HOME="$$(mktemp -d)" TERM=dumb \
	  $(MAKE) -C $(RELEASE_ROOT)/tree signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=$(RELEASE_JOBS) \
	  > $(RELEASE_ROOT)/signoff.log 2>&1; \
	status=$$?; \
	echo "release-rebuild: $(RELEASE) exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(RELEASE_ROOT)/signoff.log; \
	grep -h "SIGNOFF \(PASS\|FAIL\|OPEN\|PARTIAL\|ERROR\)" $(RELEASE_ROOT)/signoff.log || true; \
	exit $$status

release-check: release-tree
	cd $(RELEASE_ROOT)/tree && env -i PATH="$$PATH" HOME="$$(mktemp -d)" TERM=dumb signoff lock
	cd $(RELEASE_ROOT)/tree && env -i PATH="$$PATH" HOME="$$(mktemp -d)" TERM=dumb \
	  signoff run $(RELEASE_CONFIG) -j $(CORES) --only $(RELEASE_ONLY) --out build/release_check
