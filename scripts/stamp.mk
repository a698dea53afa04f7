ifndef content_stamp

# CONTENT STAMPS
# $(call content_stamp,STAMP,INPUTS,SETTINGS_VARIABLE) makes STAMP, which holds a hash of the settings and of the
# inputs' names and contents and is rewritten only when that hash changes (scripts/stamp.sh). A target that depends
# on STAMP is remade when an input's content or a setting changes, and not when an input is only touched or written
# again unchanged. The hash is taken again only when an input is newer than STAMP.checked, or when the settings or
# the list of inputs differ from those in STAMP.settings. Settings must hold no single quote.
# The check runs under make -n too (+), so that a dry run shows only the targets whose stamps change, and leaves a
# stamp whose inputs are not made yet to the real run. The stamp's own recipe is a bare +, which makes make read its
# date again after the check, under -n as in a real run.
# A build made before the stamps is taken as it stands by one make with STAMP_ADOPT=1, which dates each new stamp
# 1970 (scripts/stamp.sh --adopt), so that only the files that are missing are made.
.SECONDEXPANSION:
.PHONY: FORCE
FORCE:

stamp_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
stamp_same = $(and $(findstring x$1x,x$2x),$(findstring x$2x,x$1x))
stamp_forced = $(if $(and $(wildcard $1),$(wildcard $1.settings)),\
	$(if $(call stamp_same,$(strip $(file <$1.settings)),$(strip $($2) $3)),,FORCE),FORCE)

define content_stamp
$1.checked: $2 $$$$(call stamp_forced,$1,$3,$2)
	+@printf '%s\n' '$$($3)' | scripts/stamp.sh $$(if $$(STAMP_ADOPT),--adopt) $$(if $$(stamp_dry_run),--dry) $1 $2

$1: $1.checked
	+@
endef

# $(call tool_version,NAME,COMMAND) is what COMMAND prints, asked once a make and only when a stamp needs it
tool_version = $(or $(tool_version_$1),$(eval tool_version_$1 := $$(strip $$(shell $2 2>&1)))$(tool_version_$1))

endif
