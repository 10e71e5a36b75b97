settings:
	@:

include $(CHECKED_SETTINGS)

# Every variable that the settings file or the command line sets, one a line as name, tab and value
$(foreach name,$(filter-out .DEFAULT_GOAL CURDIR MAKEFILE_LIST MAKEFLAGS CHECKED_SETTINGS,$(sort $(.VARIABLES))),\
  $(if $(filter file override command line,$(origin $(name))),$(info $(name)	$($(name)))))
