# Rebuild a past release from its commit
#
#   make release-rebuild RELEASE=22baf87   extracts the commit's tree under
#                                          build/release/<commit>/tree and runs that
#                                          tree's own `make signoff` with the release
#                                          bars; the log is build/release/<commit>/signoff.log
#
# The tree is made as a clean checkout would be: `git archive` of the commit, with
# an empty build/. The sign-off command reads locked files from beside a
# checkout's root, so each entry beside this checkout is linked beside the tree
# too (the checkout itself is left out). Nothing of this checkout's build/ is
# used.

RELEASE ?=
RELEASE_JOBS ?= 5
RELEASE_ROOT = build/release/$(RELEASE)

.PHONY: release-rebuild

release-rebuild:
	@test -n "$(RELEASE)" || { echo "release-rebuild: name a commit, RELEASE=<commit>"; exit 1; }
	git rev-parse --verify "$(RELEASE)^{commit}"
	rm -rf $(RELEASE_ROOT)
	mkdir -p $(RELEASE_ROOT)/tree
	git archive --format=tar $(RELEASE) | tar -x -C $(RELEASE_ROOT)/tree
	# the checkout's surroundings, beside the tree
	for entry in $(abspath $(CURDIR)/..)/*; do \
	  if [ "$$entry" != "$(abspath $(CURDIR))" ]; then ln -sfn "$$entry" $(RELEASE_ROOT)/; fi; \
	done
	git rev-parse $(RELEASE) > $(RELEASE_ROOT)/commit.txt
	# the tree's own make, from an empty environment but for the tool path
	start=$$(date +%s); \
	env -i PATH="$$PATH" HOME="$$(mktemp -d)" TERM=dumb \
	  $(MAKE) -C $(RELEASE_ROOT)/tree signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=$(RELEASE_JOBS) \
	  > $(RELEASE_ROOT)/signoff.log 2>&1; \
	status=$$?; \
	echo "release-rebuild: $(RELEASE) exit $$status after $$(( $$(date +%s) - start )) s" | tee -a $(RELEASE_ROOT)/signoff.log; \
	grep -h "SIGNOFF \(PASS\|FAIL\|OPEN\|PARTIAL\|ERROR\)" $(RELEASE_ROOT)/signoff.log || true; \
	exit $$status
