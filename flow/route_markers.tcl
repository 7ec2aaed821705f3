# Doha-VPE global route markers

# Drop the congestion markers of earlier routes. The router keeps them in the database and
# writes them into a later route's report when that route marks nothing, so a clean route
# would otherwise read as overflowing.
proc clear_route_markers {block} {
  foreach category [$block getMarkerCategories] {
    if {[string match "Global route*" [$category getName]]} {
      odb::dbMarkerCategory_destroy $category
    }
  }
}

# Count the gcell edges that the last route marked as overflowing
proc route_overflow {block} {
  set category [$block findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}
