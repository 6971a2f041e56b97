# records: module NAME, assign TO FROM, inst CELL NAME PIN=NET..., error TEXT

function plain(name) {
  gsub(/^[ \t]+|[ \t]+$/, "", name)
  sub(/^\\/, "", name)
  gsub(/[ \t]+/, "", name)
  return name == "" ? "-" : name
}

function statement(text,    head, cell, rest, name, record, pin, net, modules) {
  gsub(/[\t\n]+/, " ", text)
  sub(/^ +/, "", text)
  split(text, head, " ")
  if (head[1] ~ /^(input|output|inout|wire|supply0|supply1)$/) {
    return
  }
  if (head[1] == "module") {
    name = head[2]
    sub(/\(.*/, "", name)
    print "module", plain(name)
    return
  }
  if (head[1] == "assign") {
    rest = text
    sub(/^assign +/, "", rest)
    sub(/ *; *$/, "", rest)
    split(rest, part, "=")
    print "assign", plain(part[1]), plain(part[2])
    return
  }
  cell = head[1]
  rest = substr(text, length(cell) + 2)
  sub(/^ +/, "", rest)
  if (substr(rest, 1, 1) == "\\") {
    name = rest
    sub(/ .*/, "", name)
  } else {
    name = rest
    sub(/[ (].*/, "", name)
  }
  rest = substr(rest, length(name) + 1)
  record = "inst " cell " " plain(name)
  while (match(rest, /\.[A-Za-z0-9_]+ *\([^()]*\)/)) {
    pin = substr(rest, RSTART + 1, RLENGTH - 1)
    rest = substr(rest, RSTART + RLENGTH)
    net = pin
    sub(/ *\(.*/, "", pin)
    sub(/^[^(]*\(/, "", net)
    sub(/\)$/, "", net)
    record = record " " pin "=" plain(net)
  }
  print record
}

{
  line = $0
  sub(/\/\/.*/, "", line)
  if (line ~ /^[ \t]*endmodule/) {
    if (buffer ~ /[^ \t]/) {
      print "error statement without its semicolon: " substr(buffer, 1, 80)
    }
    buffer = ""
    next
  }
  buffer = buffer " " line
  while ((end = index(buffer, ";")) > 0) {
    statement(substr(buffer, 1, end - 1))
    buffer = substr(buffer, end + 1)
  }
}
