# No abstract at all.
# view: lef
# file: absent
# expect: unparsed
