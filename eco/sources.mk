.PHONY: eco-sources eco-sources-fails

# sources of the ECO revision: a fresh copy of the frozen sources with the
# patches of both changes applied in order
ECO_DIR ?= eco
ECO_SRC ?= build/wcb_eco/src
ECO_CHANGES = 1-allocation-hold 2-promotion-fence
ECO_PARTS ?= rtl doc bench
ECO_COPY = rtl tb model sim doc design.json

# Every listed part must exist and apply without fuzz, and may only touch its
# own folders. A part left out of ECO_PARTS is reported, never skipped silently.
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	@for change in $(ECO_CHANGES); do \
	  for part in rtl doc bench; do \
	    patch_file=$(ECO_DIR)/$$change.$$part.patch; \
	    case " $(ECO_PARTS) " in \
	      *" $$part "*) ;; \
	      *) echo "eco: $$patch_file left out by ECO_PARTS"; continue ;; \
	    esac; \
	    if [ ! -f $$patch_file ]; then echo "eco: FAIL $$patch_file is missing"; exit 1; fi; \
	    case $$part in \
	      rtl) allowed='rtl/' ;; \
	      doc) allowed='doc/' ;; \
	      bench) allowed='tb/|model/|design\.json' ;; \
	    esac; \
	    if grep '^+++ ' $$patch_file | grep -v -q -E "^\+\+\+ b/($$allowed)"; then \
	      echo "eco: FAIL $$patch_file changes files outside its part"; exit 1; \
	    fi; \
	    if ! patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_SRC) -i $(abspath $$patch_file) > $(ECO_SRC)/patch.log 2>&1; then \
	      cat $(ECO_SRC)/patch.log; echo "eco: FAIL $$patch_file does not apply"; exit 1; \
	    fi; \
	    echo "eco: applied $$patch_file"; \
	  done; \
	done
	@rm -f $(ECO_SRC)/patch.log
	python3 scripts/eco_design.py $(ECO_SRC)

# a damaged patch, a patch in the wrong part and a missing one must each fail
# the target, on a copy of the patches
ECO_BAD = $(BUILD)/eco_bad
eco-sources-fails:
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)
	cp -r $(ECO_DIR) $(ECO_BAD)/patches
	sed -i '0,/^ /s/^ .*/ context that the sources do not hold/' $(ECO_BAD)/patches/2-promotion-fence.rtl.patch
	! $(MAKE) --no-print-directory eco-sources ECO_DIR=$(ECO_BAD)/patches ECO_SRC=$(ECO_BAD)/src \
	  ECO_PARTS="rtl doc" > $(ECO_BAD)/damaged.out 2>&1
	grep -q "FAIL $(ECO_BAD)/patches/2-promotion-fence.rtl.patch does not apply" $(ECO_BAD)/damaged.out
	cp $(ECO_DIR)/1-allocation-hold.rtl.patch $(ECO_BAD)/patches/1-allocation-hold.doc.patch
	! $(MAKE) --no-print-directory eco-sources ECO_DIR=$(ECO_BAD)/patches ECO_SRC=$(ECO_BAD)/src \
	  ECO_PARTS="rtl doc" > $(ECO_BAD)/outside.out 2>&1
	grep -q "FAIL $(ECO_BAD)/patches/1-allocation-hold.doc.patch changes files outside its part" $(ECO_BAD)/outside.out
	rm $(ECO_BAD)/patches/1-allocation-hold.doc.patch
	! $(MAKE) --no-print-directory eco-sources ECO_DIR=$(ECO_BAD)/patches ECO_SRC=$(ECO_BAD)/src \
	  ECO_PARTS="rtl doc" > $(ECO_BAD)/missing.out 2>&1
	grep -q "FAIL $(ECO_BAD)/patches/1-allocation-hold.doc.patch is missing" $(ECO_BAD)/missing.out
	@rm -rf $(ECO_BAD)
	@echo "eco-sources rejects a damaged, a misplaced and a missing patch"

check-fails: eco-sources-fails
