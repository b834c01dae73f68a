# expected: M1 is open outside the reserved tracks
# the abstract without the cover, with each layer's own shapes alone
foreach obstruction $cover {
  odb::dbObstruction_destroy $obstruction
}
