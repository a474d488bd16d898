# PASS or FAIL line of one check; the caller exits 1 when failures is not 0
set failures 0
proc result {name ok message} {
  global failures
  if {$ok} {
    puts "PASS $name: $message"
  } else {
    puts "FAIL $name: $message"
    incr failures
  }
}
