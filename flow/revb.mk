# Revision B, level ers_revb: release 1.3's function with the drain, the release-queue room and the
# drop queue fixed in the RTL, laid out anew from synthesis on release 1.2's outline and pins

REVB_DIR = $(BUILD_DIR)/revb
REVB_SOURCE_DIR = $(REVB_DIR)/src
REVB_PATCHES = $(ECO2_PATCHES) eco/rtl3.patch
REVB_RTL_FILES = $(addprefix $(REVB_SOURCE_DIR)/,$(RTL_FILES))

.PHONY: revb-sources

# Patched copy of the sources
# Revision B's patches apply after the locked patches of releases 1.1 and 1.3. A hunk that needs
# fuzz counts as failed.
REVB_SOURCE_INPUTS = $(sort $(wildcard rtl/* tb/*)) $(REVB_PATCHES)

$(REVB_SOURCE_DIR)/inputs.sha256: $(REVB_SOURCE_INPUTS) FORCE
	$(call stamp)

$(REVB_SOURCE_DIR)/patched.txt: $(REVB_SOURCE_DIR)/inputs.sha256
	rm -rf $(REVB_SOURCE_DIR)/rtl $(REVB_SOURCE_DIR)/tb $@
	cp -r rtl tb $(REVB_SOURCE_DIR)/
	for patch_file in $(REVB_PATCHES); do \
	  echo "revb-sources: applying $$patch_file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    --directory=$(REVB_SOURCE_DIR) --input=$(CURDIR)/$$patch_file || exit 1; \
	done 2>&1 | tee $(REVB_SOURCE_DIR)/log.txt
	cd $(REVB_SOURCE_DIR) && find rtl tb -type f | sort | xargs sha256sum > patched.txt

$(REVB_RTL_FILES): $(REVB_SOURCE_DIR)/patched.txt ;

revb-sources: $(REVB_SOURCE_DIR)/patched.txt
