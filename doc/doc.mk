# Documents

DOC_DIR = build/doc
DOC_PAGES = README.rst $(wildcard doc/*.rst) tests/cases/docs/README.rst
DOC_BAD_PAGES = $(filter-out %/README.rst,$(wildcard tests/cases/docs/*.rst))

# Every warning stops the build. The empty DOCUTILSCONFIG keeps any docutils.conf of the machine
# or the home folder out. Images are embedded, so a missing one is an error and each page stands
# alone in build/doc.
DOCUTILS = DOCUTILSCONFIG= python3 -m docutils --writer=html5 --halt=warning --report=warning \
    --exit-status=warning --image-loading=embed --no-datestamp --no-generator

# $(call build_page,PAGE,HTML) builds PAGE from its own folder, because docutils reads an image
# relative to the working folder when the page goes to standard output.
define build_page
mkdir -p $$(dirname $(2)) && cd $$(dirname $(1)) && $(DOCUTILS) $$(basename $(1)) > $(2).new \
    && mv $(2).new $(2) || { rm -f $(2).new; false; }
endef

.PHONY: docs docs-cases
docs:
	@failed=0; for page in $(DOC_PAGES); do \
	    html=$(CURDIR)/$(DOC_DIR)/$${page%.rst}.html; \
	    ( $(call build_page,$$page,$$html) ) || { echo "FAIL $$page"; failed=$$((failed + 1)); }; \
	done; \
	echo "docs: $$(( $(words $(DOC_PAGES)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# Each bad page names the message it must stop on in its first line.
docs-cases:
	@test -n "$(DOC_BAD_PAGES)" || { echo "FAIL no bad page in tests/cases/docs"; exit 1; }
	@failed=0; for page in $(DOC_BAD_PAGES); do \
	    html=$(CURDIR)/$(DOC_DIR)/$${page%.rst}.html; log=$$html.log; mkdir -p $$(dirname $$html); \
	    expect=$$(sed -n '1s/^\.\. expect: //p' $$page); \
	    if [ -z "$$expect" ]; then echo "FAIL $$page: no expected message"; failed=$$((failed + 1)); \
	    elif ( $(call build_page,$$page,$$html) ) > $$log 2>&1; then \
	        echo "FAIL $$page: built clean"; failed=$$((failed + 1)); \
	    elif ! grep -q '^Exiting due to level-[234] ' $$log || ! grep -qF "$$expect" $$log; then \
	        echo "FAIL $$page: stopped without the expected message"; cat $$log; failed=$$((failed + 1)); \
	    else echo "PASS $$page: $$expect"; fi; \
	done; \
	echo "docs-cases: $$(( $(words $(DOC_BAD_PAGES)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0
