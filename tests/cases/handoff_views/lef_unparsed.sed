# A statement that the check does not read.
# view: lef
# expect: unparsed
/^  CLASS BLOCK ;$/a\
  EEQ sfs_spare ;
